# =============================================================================
# cts.tcl  Clock trunk, clock tree and repair
# =============================================================================

source flow/common/setup.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

load_stage 5_place
read_constraints
source [level_file backend.tcl]

set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl

proc legalize {} {
    source_rules flow/common/rules_padding.tcl
    detailed_placement
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
set clock_port [[block] findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks      [lmap iterm [$clock_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set row_height   [[[lindex [[block] getRows] 0] getSite] getHeight]
set trunk_nets   [dict create clk $clock_net]
foreach node $clock_trunk {
    lassign $node name parent x y
    set inst [odb::dbInst_create [block] $trunk_master $name]
    set net  [odb::dbNet_create [block] clk_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [dict get $trunk_nets $parent]
    [$inst findITerm X] connect $net
    $inst setLocation [dbu $x] [expr {[dbu $y] / $row_height * $row_height}]
    $inst setPlacementStatus PLACED
    dict set trunk_nets $name $net
}

# Each sink moves to the tap nearest in height
foreach iterm $sinks {
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach tap $clock_taps {
        set tap_y [lindex [[[block] findInst $tap] getLocation] 1]
        set distance [expr {abs($tap_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $tap
            set best $distance
        }
    }
    $iterm disconnect
    $iterm connect [dict get $trunk_nets $nearest]
}
set_dont_touch [get_cells [lmap node $clock_trunk {lindex $node 0}]]
legalize

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# The trunk's buffers are held, so the tree builder keeps them where they
# stand and balances the branches below and between them, gated ones too.
clock_tree_synthesis \
    -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
legalize

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder can leave a partition's clock pin a level above the
# others: in the deep top u_part1's arrived 0.2 ns early, and the flat skew
# went 14 ps over its limit. Where the settings ask for it, each early pin
# gets a buffer in front of it until all lie within the tolerance of the
# latest, at the slow corner.
if {[info exists partition_clock_balance]} {
    lassign $partition_clock_balance balance_cell balance_tolerance
    foreach scene [sta::scenes] {
        if {[$scene name] eq "slow"} {
            set balance_scene $scene
        }
    }
    set partition_pins {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            lappend partition_pins [$inst getName]/clk
        }
    }
    for {set round 0} {$round < 4} {incr round} {
        set arrivals [dict create]
        foreach pin $partition_pins {
            with_output_to_variable text {report_arrival -scene $balance_scene -digits 4 $pin}
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "FLOW: no clock arrival at $pin"
            }
            dict set arrivals $pin [expr {($early + $late) / 2}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set early_pins [dict keys [dict filter $arrivals script {pin arrival} {
            expr {$latest - $arrival > $balance_tolerance}
        }]]
        puts "FLOW: partition clock pins at [join [lmap value [dict values $arrivals] {format %.3f $value}] { }] ns,\
            [llength $early_pins] early"
        if {![llength $early_pins]} {
            break
        }
        foreach pin $early_pins {
            set name [string map {/ _} $pin]_balance
            set buffer [insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pin] \
                -buffer_name $name -net_name $name]
            set_dont_touch $buffer
        }
        estimate_parasitics -placement
    }
    legalize
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize
check_placement
connect_supplies

save_stage 6_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set reports $build/reports
estimate_parasitics -placement
report_cts -out_file $reports/6_cts_tree.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/6_cts_hold.txt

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

set figures [open $reports/6_cts_figures.txt w]
foreach scene [sta::scenes] {
    puts $figures [clock_figures $scene]
    puts $figures [format "%-6s setup %.3f ns  tns %.3f ns  hold %.3f ns" [$scene name] \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
close $figures
