# =============================================================================
# floorplan.tcl  Top die, partition row, south strip and pins
# =============================================================================

lassign $core_margin margin_south margin_north margin_west margin_east

set parts [macros_of $partition]
if {[llength $parts] != 4} {
    error "FLOW: expected four $partition instances"
}
set part_master [[lindex $parts 0] getMaster]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
# The die is as wide as the partition row. The south strip holds the top's
# cells, and the partitions stand above it on the track pattern.
set die_width  [expr {2 * $side_margin + 4 * $part_width + 3 * $channel_width}]
set core_x0    $margin_west
set core_x1    [expr {$die_width - $margin_east}]
set core_width [expr {$core_x1 - $core_x0}]
set core_y0    $margin_south

set cell_area  [scan_cell_area]
set strip_rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]

# Rows beyond the starting utilization, for routing over the divider and
# the scaler, where the tree and the repair crowd the strip
if {[info exists strip_routing_rows]} {
    incr strip_rows $strip_routing_rows
}

# A revision on a released outline keeps that outline's strip
if {[info exists fixed_rows]} {
    set strip_rows [dict get $fixed_rows strip]
}
set strip_top  [expr {$core_y0 + $strip_rows * $row_height}]
set part_y     [snap_up [expr {$strip_top + $south_gap}] $track_pattern]
set part_top   [expr {$part_y + $part_height}]

set north_y0   [expr {$core_y0 + [snap_up [expr {$part_top + $north_gap - $core_y0}] $row_height]}]
set core_y1    [expr {$north_y0 + $north_rows * $row_height}]
set die_height [expr {$core_y1 + $margin_north}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks from the die origin, as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# West to east in instance order, all in R0. The band from the strip to the
# north rows holds the partitions, the channels and the side margins, and
# takes no cells of the top, so it keeps no rows.
set part_x {}
set x $side_margin
foreach part $parts {
    place_fixed $part $x $part_y R0
    lappend part_x $x
    set x [expr {$x + $part_width + $channel_width}]
}
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [dbu $strip_top] && [$box yMin] < [dbu $north_y0]} {
        odb::dbRow_destroy $row
    }
}

# The north rows are for the stream ports' buffers. At four lanes the
# placer spread strip registers into them, with wires down a channel across
# the whole die, so where the settings ask for it the rows are blocked until
# the port buffers are placed.
if {[info exists north_rows_guarded] && $north_rows_guarded} {
    create_blockage -region [list $core_x0 $north_y0 $core_x1 $core_y1]
    odb::dbStringProperty_create [block] flow_guard_box [list $core_x0 $north_y0 $core_x1 $core_y1]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# North edge, each stream above its partition's pins
foreach part $parts x $part_x index {0 1 2 3} {
    foreach mterm [$part_master getMTerms] {
        set name [$mterm getName]
        if {![regsub {^smp_} $name "smp${index}_" port]} {
            continue
        }
        set box [$mterm getBBox]
        set pin_x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $die_height] \
            -force_to_die_boundary
    }
}

# South edge, west to east, output near the centre
set centre [expr {$die_width / 2}]
spread_pins [ports {clk cfg_clk rst_n cfg_rst_n}] south $pin_layer 20 40
# The chains of the partitions east of u_part0 enter under their own
# partition, beside its clock pin. From the west end the scan input of
# u_part3 crossed the whole strip and missed setup at sign-off.
set west_scan [ports {scan_en test_mode}]
foreach bit {0 1 8 9} {
    lappend west_scan scan_in\[$bit\] scan_out\[$bit\]
}
spread_pins $west_scan south $pin_layer 60 160
set clock_pin_x [microns [[[$part_master findMTerm clk] getBBox] xMin]]
foreach x [lrange $part_x 1 end] index {1 2 3} {
    set chain_pins {}
    foreach bit [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
        lappend chain_pins scan_in\[$bit\] scan_out\[$bit\]
    }
    spread_pins $chain_pins south $pin_layer [expr {$x + $clock_pin_x - 40}] [expr {$x + $clock_pin_x - 10}]
}
# The register file and the sequencer sit at the west end, so the AXI4-Lite
# and descriptor ports close up beside them.
spread_pins [ports {
    axi_awvalid axi_awready axi_awaddr axi_awprot axi_wvalid axi_wready
    axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp axi_arvalid
    axi_arready axi_araddr axi_arprot axi_rvalid axi_rready axi_rdata axi_rresp
}] south $pin_layer 200 560
spread_pins [ports {desc_valid desc_data desc_ready}] south $pin_layer 600 960
set output_span {-900 -500}
if {[info exists output_pin_span]} {
    set output_span $output_pin_span
}
spread_pins [ports {out_valid out_i out_q out_gain out_line}] south $pin_layer \
    [expr {$centre + [lindex $output_span 0]}] [expr {$centre + [lindex $output_span 1]}]

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set strip_area [expr {$core_width * $strip_rows * $row_height}]
odb::dbDoubleProperty_create [block] flow_free_area $strip_area

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-28s %10.2f um2" "cell area after scan" $cell_area]
puts $report [format "%-28s %10.2f um2" "south strip" $strip_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100 * $cell_area / $strip_area}]]
puts $report [format "%-28s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.2f to 1" "aspect" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.2f x %.2f um" "partition" $part_width $part_height]
puts $report [format "%-28s %10d rows, %.2f um" "south strip" $strip_rows [expr {$strip_rows * $row_height}]]
puts $report [format "%-28s %10.2f um (%d x %.2f)" "partition y offset" $part_y \
    [expr {round($part_y / $track_pattern)}] $track_pattern]
puts $report [format "%-28s %10.2f um" "north margin" [expr {$die_height - $part_top}]]
foreach part $parts x $part_x {
    puts $report [format "%-28s %10.2f um" "x of [$part getName]" $x]
}
close $report
