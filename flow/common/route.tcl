# =============================================================================
# route.tcl  Global route, repair, antennas and detailed route
# =============================================================================

source flow/common/setup.tcl
source flow/common/clock_nets.tcl
source flow/common/block_diodes.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

load_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [level_file backend.tcl]

set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Non-leaf clock nets, as the rule report counts them: no register or SRAM
# clock pin among the loads
proc non_leaf_clock_nets {} {
    set names {}
    foreach net [[block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
            lappend names [$net getName]
        }
    }
    return $names
}
set trunk_nets [non_leaf_clock_nets]

# The clock layer range reaches only the global route between gcells. In a
# pin's gcell the guide holds every layer, and the detailed router joined
# close pins of the trunk on Metal2 and Metal3 there. Each non-leaf clock
# net therefore gets its own layer range through the router's hook.
source $::env(ROUTE_HOOK)
route_nets_on_layers $trunk_nets $clock_layers
puts "FLOW: [llength $trunk_nets] non-leaf clock nets held to $clock_layers"

proc legalize {} {
    source_rules flow/common/rules_padding.tcl
    detailed_placement
}

set reports $build/reports
set figures [open $reports/7_route_figures.txt w]

proc note_timing {stage} {
    global figures
    foreach scene [sta::scenes] {
        puts $figures [format "%-8s %-6s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $stage [$scene name] \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    flush $figures
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
note_timing groute

# Slew and load are repaired on the routed estimate and keep 10% in hand,
# because sign-off extracts with the worst RC. A new net is estimated
# straight until it has a route, and one that must go round an SRAM then
# comes out far longer, so the repair runs again on the new routes.
repair_design -slew_margin 10 -cap_margin 10
legalize
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10

# Timing repair, then route again where cells moved
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
note_timing repaired

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Where the settings ask for them, diodes at the hardened blocks' pins
# (block_diodes.tcl) come first, and the repair then counts them.
if {[info exists block_diode_reach]} {
    puts $figures "diodes added at block pins: [place_block_diodes $antenna_diode $block_diode_reach]"
    legalize
    connect_supplies
    global_route -congestion_report_file $reports/7_congestion.rpt -verbose
}
repair_antennas $antenna_diode -ratio_margin $antenna_margin
legalize
connect_supplies
if {[info exists block_diode_reach]} {
    set misses [block_diode_misses $block_diode_reach]
    puts $figures "block pins without a diode within $block_diode_reach um: [llength $misses]"
    if {[llength $misses]} {
        error "FLOW: block pins without a diode within $block_diode_reach um: [lrange $misses 0 19]"
    }
}

# The repair can split a leaf clock net behind a new buffer, and the net
# that feeds the buffer then has no register among its loads. It joins the
# trunk's layer range, or its wire may leave Metal4 and Metal5 unseen by
# the access pass below (one such net in the deep partition).
set split_nets {}
foreach name [non_leaf_clock_nets] {
    if {$name ni $trunk_nets} {
        lappend split_nets $name
    }
}
if {[llength $split_nets]} {
    route_nets_on_layers $split_nets $clock_layers
    lappend trunk_nets {*}$split_nets
}
puts "FLOW: [llength $split_nets] clock nets split by the repair held to $clock_layers"
file delete $reports/7_congestion.rpt
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
save_stage 7_groute

# Overflow of the global route that the detailed router starts from
set overflow [overflow_figures $reports/7_congestion.rpt]
puts $figures [format "overflow before detailed route: %d horizontal and %d vertical gcell edges, %d tracks" \
    [dict get $overflow Horizontal] [dict get $overflow Vertical] [dict get $overflow tracks]]
flush $figures

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The router's own antenna cure would drop diodes beside pin-dense cells
# without their padding, so it may only bridge. Spare islands' tie nets are
# held from the repair by dont_touch, which the detailed router would take
# as a reason to leave them unrouted, so they are freed first.
foreach net [[block] getNets] {
    if {[regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]]} {
        $net setDoNotTouch 0
    }
}
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 -bridge_antennas

# A long clock net held to Metal4 and Metal5 can break the ratio only once it
# is detailed, because its guide was shorter. What is left gets a second
# repair on the routed wires and a route of the nets that it touched.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    legalize
    connect_supplies
    detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 -bridge_antennas
}
# -----------------------------------------------------------------------------
# Clock access jogs
# -----------------------------------------------------------------------------
# A way into a pin may leave the layer range, and the router at times runs a
# non-leaf clock net along Metal2 or Metal3 to a via further off than the
# 1.0 um of pin access that the rule allows. A via's pads count as wire, as
# in the rule report. The stretch beyond it is closed
# on its layer and the net is routed again, for up to three rounds. The
# closures stay until the last round, or a net swings back to its old jog.
proc clock_jogs {net} {
    if {[$net getWire] eq "NULL"} {
        return {}
    }
    set reach [dbu 1.0]
    set access {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend access [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    # Wires off the two layers, and the pads that a via leaves on them
    set pieces {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set outline [$via getBBox]
        set dx [expr {[$shape xMin] - [$outline xMin]}]
        set dy [expr {[$shape yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend pieces [list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
        }
    }

    set jogs {}
    foreach piece $pieces {
        lassign $piece layer x1 y1 x2 y2
        if {[$layer getName] in {Metal4 Metal5}} {
            continue
        }
        set parts [list [list $x1 $y1 $x2 $y2]]
        foreach box $access {
            lassign $box ax1 ay1 ax2 ay2
            if {$x1 >= $ax1 && $y1 >= $ay1 && $x2 <= $ax2 && $y2 <= $ay2} {
                set parts {}
                break
            }
            if {$x1 >= $ax2 || $x2 <= $ax1 || $y1 >= $ay2 || $y2 <= $ay1} {
                continue
            }
            # What lies outside the access box, on each side
            set parts {}
            set inner_x1 [expr {max($x1, $ax1)}]
            set inner_x2 [expr {min($x2, $ax2)}]
            if {$x1 < $ax1} { lappend parts [list $x1 $y1 $ax1 $y2] }
            if {$x2 > $ax2} { lappend parts [list $ax2 $y1 $x2 $y2] }
            if {$y1 < $ay1} { lappend parts [list $inner_x1 $y1 $inner_x2 $ay1] }
            if {$y2 > $ay2} { lappend parts [list $inner_x1 $ay2 $inner_x2 $y2] }
            break
        }
        foreach part $parts {
            lappend jogs [list $layer {*}$part]
        }
    }
    return $jogs
}

set closures {}
for {set round 0} {1} {incr round} {
    set jogged [dict create]
    foreach name $trunk_nets {
        set jogs [clock_jogs [[block] findNet $name]]
        if {$jogs ne {}} {
            dict set jogged $name $jogs
        }
    }
    puts "FLOW: [dict size $jogged] non-leaf clock nets with wire beyond pin access after $round reroutes"
    if {![dict size $jogged] || $round == 3} {
        break
    }
    dict for {name jogs} $jogged {
        odb::dbWire_destroy [[[block] findNet $name] getWire]
        foreach jog $jogs {
            lappend closures [odb::dbObstruction_create [block] {*}$jog]
        }
    }
    detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1 -bridge_antennas
}
foreach closure $closures {
    odb::dbObstruction_destroy $closure
}

# A closure across a pin's only way in leaves the net without wire, which
# the pass above would take as clean.
foreach name $trunk_nets {
    if {[[[block] findNet $name] getWire] eq "NULL"} {
        error "FLOW: clock net $name has no wire after the access pass"
    }
}

check_antennas -report_file $reports/7_antennas.rpt
connect_supplies

save_stage 7_route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
note_timing routed

# Latency at every register and SRAM clock pin, midway between early and
# late, and the latest late arrival
proc clock_figures {scene} {
    set mids {}
    set latest 0.0
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend mids [expr {($early + $late) / 2}]
            set latest [expr {max($latest, $late)}]
        }
    }
    set mids [lsort -real $mids]
    return [format "%-6s pins %5d  insertion %.3f ns  earliest %.3f  latest %.3f  skew %.3f ns" \
        [$scene name] [llength $mids] $latest [lindex $mids 0] [lindex $mids end] \
        [expr {[lindex $mids end] - [lindex $mids 0]}]]
}

foreach scene [sta::scenes] {
    puts $figures [clock_figures $scene]
}
close $figures

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/7_route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/7_route_hold.txt
