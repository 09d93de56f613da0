# =============================================================================
# size_down.tcl  Cells with spare setup slack sized down after routing
# =============================================================================

source flow/common/setup.tcl
source flow/common/repair_procs.tcl
source flow/common/block_diodes.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

load_stage 7_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [level_file backend.tcl]

set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set reports $build/reports
set figures [open $reports/7_size_figures.txt w]

extract_for_repair
note_timing routed

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------
# Every cell off the clock tree whose paths keep more than size_setup_slack
# at both corners may take a smaller size. Buffers stay, and no cell moves
# beyond legalization, so the routes of untouched nets are kept.
set before [cell_snapshot]

set held {}
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
}

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $size_setup_slack -skip_buffer_removal
source_rules flow/common/rules_padding.tcl
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set touched [touched_nets $before]
set resized 0
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "FLOW: the sizing added cell $name"
    }
    lassign [dict get $before $name] location master orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
        error "FLOW: the sizing touched clock net $name above the leaves"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $figures "cells sized down: $resized, moved by legalization: $moved, nets routed again: [dict size $touched]"
connect_supplies
global_route -end_incremental -congestion_report_file $reports/7_size_congestion.rpt
route_open_nets $reports/7_size_drc.rpt
check_antennas -report_file $reports/7_size_antennas.rpt
connect_supplies

extract_for_repair
note_timing sized

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# A smaller driver can speed up a short path at the fast corner. Where hold
# falls below the repair stage's margin, it is repaired as there.
set hold_short [expr {min([worst -min slow], [worst -min fast]) < $eco_hold_margin}]
puts $figures [format "hold below %.3f ns after sizing: %d" $eco_hold_margin $hold_short]
if {$hold_short} {
    set before [cell_snapshot]
    foreach inst $held {
        $inst setPlacementStatus FIRM
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    if {[info exists block_diode_reach]} {
        puts $figures "diodes added at block pins: [place_block_diodes $antenna_diode $block_diode_reach]"
    }
    source_rules flow/common/rules_padding.tcl
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set touched [touched_nets $before]
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
            error "FLOW: the hold repair touched clock net $name above the leaves"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $figures "hold repair: nets routed again: [dict size $touched]"
    connect_supplies
    global_route -end_incremental -congestion_report_file $reports/7_size_hold_congestion.rpt
    route_open_nets $reports/7_size_drc.rpt
    check_antennas -report_file $reports/7_size_antennas.rpt
    connect_supplies
    extract_for_repair
    note_timing held
}

if {[info exists block_diode_reach]} {
    set misses [block_diode_misses $block_diode_reach]
    puts $figures "block pins without a diode within $block_diode_reach um: [llength $misses]"
    if {[llength $misses]} {
        error "FLOW: block pins without a diode within $block_diode_reach um: [lrange $misses 0 19]"
    }
}

close $figures
save_stage 7_size
