# =============================================================================
# eco_patch.tcl  Changed cones brought into a routed level
# =============================================================================

source flow/common/setup.tcl
source flow/common/floorplan_procs.tcl
source flow/common/repair_procs.tcl
source $::env(ECO_SETTINGS)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [level_file backend.tcl]

set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source $build/reports/eco_cones.tcl
source $::env(ROUTE_HOOK)

set reports $build/reports
set figures [open $reports/7_eco_patch_figures.txt w]
set changes [open $reports/7_eco_patch_cells.txt w]

# -----------------------------------------------------------------------------
# Start
# -----------------------------------------------------------------------------
# Fill cells and metal fill come off, and the finish stage places them again
remove_fillers
set fills 0
foreach fill [[block] getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts $figures "metal fill shapes removed: $fills"

set start [cell_snapshot]

# Pins on each net, to find the nets whose connections change
proc net_pins {} {
    set pins [dict create]
    foreach net [[block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set start_pins [net_pins]

global_route -start_incremental

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
set counter 0
set new_cells {}

proc new_name {kind} {
    return "${::eco_prefix}_${kind}_[incr ::counter]"
}

proc new_net {} {
    return [odb::dbNet_create [block] [new_name net]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        error "FLOW: no instance $name in the start"
    }
    return $inst
}

# Net of the start that a leaf of a cone names. A port's own net is passed
# by its input buffer where it has one, which the 1.0 hold repair may have
# turned into a delay cell.
proc leaf_net {leaf} {
    lassign $leaf kind name pin
    switch $kind {
        port {
            set bterm [[block] findBTerm $name]
            if {$bterm eq "NULL"} {
                error "FLOW: no port $name"
            }
            set net [$bterm getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[output_iterm [[lindex $loads 0] getInst]] getNet]
            }
            return $net
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net]
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                error "FLOW: no net $name in the start"
            }
            return $net
        }
    }
    error "FLOW: leaf of unknown kind $kind"
}

set leaf_of [dict create]
foreach leaf $eco_leaves {
    dict set leaf_of [lindex $leaf 0] [lrange $leaf 1 end]
}
set net_map [dict create]

proc mapped_net {name} {
    global net_map leaf_of
    if {![dict exists $net_map $name]} {
        if {[dict exists $leaf_of $name]} {
            dict set net_map $name [leaf_net [dict get $leaf_of $name]]
        } else {
            dict set net_map $name [new_net]
        }
    }
    return [dict get $net_map $name]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc group_members {group} {
    set members {}
    foreach inst $::new_registers {
        if {[string match $group* [string map {\\ {}} [$inst getName]]]} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "FLOW: no new register in scan group $group"
    }
    return $members
}

proc group_neighbour {after} {
    foreach inst [[block] getInsts] {
        if {[string match $after [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "FLOW: no chain neighbour $after"
}

proc bit_of {name} {
    if {[regexp {\[(\d+)\\?\]} $name -> bit]} {
        return $bit
    }
    return 0
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# New registers are created as scan flops first, so that cones can name
# their outputs. A changed register keeps its cell and takes a new data net.
set new_registers {}
set old_data {}
foreach root $eco_roots {
    lassign $root name master pins clock
    if {[[block] findInst $name] ne "NULL"} {
        continue
    }
    set twin [scan_twin [[ord::get_db] findMaster $master]]
    if {$twin eq ""} {
        error "FLOW: no scan twin of $master for $name"
    }
    set inst [odb::dbInst_create [block] $twin $name]
    lappend new_registers $inst
    lappend new_cells $inst
    puts $changes "added register $name [$twin getName]"
}

foreach root $eco_roots {
    lassign $root name master pins clock
    set inst [find_inst $name]
    set added [expr {$inst in $new_registers}]
    foreach {pin net_name} $pins {
        if {!$added && $pin ne "D"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        set net [mapped_net $net_name]
        if {$old eq $net} {
            continue
        }
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend old_data [list $old [string map {\\ {}} $name]]
        }
        $iterm connect $net
    }
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] [new_name cell]]
    lappend new_cells $inst
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [mapped_net $net_name]
    }
    puts $changes "added cell [$inst getName] $master for $name"
}

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------
# Cells of the new cones that serve only pins the patch leaves alone, such
# as the tie of a changed register's reset pin, are not added
set unused 1
while {$unused} {
    set unused 0
    foreach inst $new_cells {
        if {$inst in $new_registers} {
            continue
        }
        set output [output_iterm $inst]
        if {$output ne "" && [sinks [$output getNet]]} {
            continue
        }
        set net [$output getNet]
        set index [lsearch -exact $new_cells $inst]
        set new_cells [lreplace $new_cells $index $index]
        puts $changes "not added [$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set unused 1
        break
    }
}

# Cells of the old cones that now drive nothing go, back to registers and
# ports, and their nets with them
set removed 0
set queue $old_data
set destroyed [dict create]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net root
    if {[dict exists $destroyed $net] || [sinks $net] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]] || $driver in $new_cells} {
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && [sinks $other]} {
            set live 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [list $other $root]
        }
    }
    if {$live} {
        continue
    }
    puts $changes "removed cell [$driver getName] [$master getName] $root"
    odb::dbInst_destroy $driver
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed
    lappend queue {*}$inputs
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Each new register takes the clock net that the patched synthesis gives
# it, from a leaf of that subtree near its chain neighbour with fewer than
# cts_cluster_size sinks, or else from a new leaf buffer beside the buffer
# of the nearest leaf whose parent has a free fanout.
proc clock_source {clock} {
    lassign $clock kind name pin
    if {$kind eq "port"} {
        return [[[block] findBTerm $name] getNet]
    }
    return [[[find_inst $name] findITerm $pin] getNet]
}

proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set flops 0
        set blocks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} {
                incr blocks
            } elseif {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
                lappend queue [[output_iterm [$iterm getInst]] getNet]
            } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
                incr flops
            }
        }
        if {$flops && !$blocks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "FLOW: clock leaf [$net getName] has no driver"
}

set leaf_reach [dbu 50.0]

proc clock_leaf {clock target} {
    global cts_cluster_size leaf_reach
    set best ""
    set best_distance 0
    set leaves {}
    foreach leaf [clock_leaves [clock_source $clock]] {
        set reach [distance [location [leaf_driver $leaf]] $target]
        lappend leaves [list $leaf $reach]
        if {[sinks $leaf] < $cts_cluster_size && ($best eq "" || $reach < $best_distance)} {
            set best $leaf
            set best_distance $reach
        }
    }
    if {$best ne "" && $best_distance <= $leaf_reach} {
        return $best
    }
    if {![llength $leaves]} {
        error "FLOW: no clock leaf below $clock"
    }

    # A new leaf buffer on the parent of the nearest leaf whose parent has a
    # free fanout
    set buffer ""
    foreach entry [lsort -real -index 1 $leaves] {
        set candidate [leaf_driver [lindex $entry 0]]
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal]} {
                set parent [$iterm getNet]
            }
        }
        if {[sinks $parent] < $cts_cluster_size} {
            set buffer $candidate
            break
        }
    }
    if {$buffer eq ""} {
        error "FLOW: no clock leaf below $clock has a parent with a free fanout"
    }
    set leaf_buffer [odb::dbInst_create [block] [$buffer getMaster] [new_name clock]]
    set leaf [new_net]
    $leaf setSigType CLOCK
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $leaf
        }
    }
    lassign $target x y
    $leaf_buffer setLocation $x $y
    $leaf_buffer setPlacementStatus PLACED
    lappend ::new_cells $leaf_buffer
    puts $::changes "added clock buffer [$leaf_buffer getName] [[$buffer getMaster] getName] beside [$buffer getName]"
    return $leaf
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# New cells start at the mean place of the cells they connect to, found over
# a few passes, and are then legalized with every start cell locked. New
# registers start beside their chain neighbour and follow their loads only,
# since the paths into them are short. Their scan and clock pins are joined
# once they have a place.
set positions [dict create]
foreach {group after} $eco_scan_after {
    set neighbour [group_neighbour $after]
    foreach inst [group_members $group] {
        dict set positions $inst [location $neighbour]
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set registered [expr {$inst in $new_registers}]
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40
                    || ($registered && ![$iterm isOutputSignal])} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $positions $neighbour]} {
                    lassign [dict get $positions $neighbour] px py
                } elseif {$neighbour ni $new_cells && [$neighbour getPlacementStatus] ne "NONE"} {
                    lassign [location $neighbour] px py
                } else {
                    continue
                }
                set x [expr {$x + $px}]
                set y [expr {$y + $py}]
                incr count
            }
        }
        if {$count} {
            dict set positions $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $positions $inst]} {
        error "FLOW: no place found for [$inst getName]"
    }
    lassign [dict get $positions $inst] x y
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] \
        [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    dict set positions $inst [list $x $y]
}


# -----------------------------------------------------------------------------
# Scan and clock of the new registers
# -----------------------------------------------------------------------------
# The next stage of a chain is a scan input or a lockup latch, or a buffer
# that hold or slew repair put in front of one, which then stays on the path
# to it.
proc chain_input {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *__lockup [$inst getName]])} {
        return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [chain_input $sink]} {
            return 1
        }
    }
    return 0
}

# Each group enters its chain after its neighbour, in bit order, and takes
# the neighbour's scan enable. The neighbour sits on the same clock subtree,
# so the chain needs no new lockup latch.
foreach {group after} $eco_scan_after {
    set neighbour [group_neighbour $after]
    set members {}
    set x 0
    set y 0
    foreach inst [group_members $group] {
        lappend members [list [bit_of [$inst getName]] $inst]
        lassign [dict get $positions $inst] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set target [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set chain_net [[$neighbour findITerm Q] getNet]
    set next ""
    foreach iterm [$chain_net getITerms] {
        if {[$iterm isInputSignal] && [chain_input $iterm]} {
            set next $iterm
        }
    }
    if {$next eq ""} {
        error "FLOW: the chain does not continue from [$neighbour getName]"
    }
    set enable [[$neighbour findITerm SCE] getNet]
    set clock ""
    foreach root $eco_roots {
        if {[string match $group* [string map {\\ {}} [lindex $root 0]]]} {
            set clock [lindex $root 3]
        }
    }
    foreach member [lsort -integer -index 0 $members] {
        set inst [lindex $member 1]
        [$inst findITerm SCD] connect $chain_net
        [$inst findITerm SCE] connect $enable
        [$inst findITerm CLK] connect [clock_leaf $clock $target]
        set chain_net [[$inst findITerm Q] getNet]
    }
    $next disconnect
    $next connect $chain_net
    puts $changes "scan: [llength $members] registers of $group after [$neighbour getName]"
}

proc legalize_new {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start [$inst getName]]
                && [lindex [dict get $::start [$inst getName]] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source_rules flow/common/rules_padding.tcl
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
# The new loads on the start's nets can pass the fanout limit
repair_design

# The mean places only seed the placer, which then places the new cells
# among the locked start cells by wire length
set locked {}
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_placement -skip_initial_place -density $place_density
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize_new
connect_supplies

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Nets whose pins changed or moved lose their wires and are routed again
proc reroute {stage} {
    global start_pins reports figures
    set touched [touched_nets $::start]
    set now [net_pins]
    dict for {name pins} $now {
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
            dict set touched $name [[block] findNet $name]
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $figures "$stage: nets routed again: [dict size $touched]"

    # A non-leaf clock net that gains a leaf buffer is held to the clock
    # layers through the router's hook, as in the route stage, because the
    # global layer range does not reach into a pin's gcell
    set trunks {}
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
            lappend trunks $name
        }
    }
    if {[llength $trunks]} {
        route_nets_on_layers $trunks $::clock_layers
    }
    puts $figures "$stage: non-leaf clock nets routed again on $::clock_layers: [llength $trunks]"
    source_rules flow/common/rules_clock_layers.tcl
    global_route -end_incremental -congestion_report_file $reports/7_eco_patch_congestion.rpt
    route_open_nets $reports/7_eco_patch_drc.rpt
    close_clock_jogs $trunks $reports/7_eco_patch_drc.rpt
    check_antennas -report_file $reports/7_eco_patch_antennas.rpt
    connect_supplies
}
reroute patched

extract_for_repair
note_timing patched

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# As in the 1.0 repair stage, on sign-off-like parasitics, with the clock
# tree held and the partitions' pin nets kept as routed. Start cells stay
# locked while the new buffers are legalized.
foreach inst [[block] getInsts] {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq $partition} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set_dont_touch [get_nets [$net getName]]
            }
        }
    }
}
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# The start's cells keep their masters and places, which the ECO's frozen
# placement counts, so the repair works on the new cells and nets alone
foreach inst [[block] getInsts] {
    if {[dict exists $start [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# A new cell's long nets are known only once it is routed, so the repair
# runs again on each round's routes and extraction, with the effort that
# tools/eco_hook.tcl sets. Rounds end when both margins hold, or when a
# round gains less than 10 ps of setup.
set eco_rounds 4
source $::env(ECO_HOOK)
set last_setup [expr {min([worst -max slow], [worst -max fast])}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set setup_short [expr {min([worst -max slow], [worst -max fast]) < $eco_setup_margin}]
    set hold_short  [expr {min([worst -min slow], [worst -min fast]) < $eco_hold_margin}]
    puts $figures [format "setup below %.3f ns: %d, hold below %.3f ns: %d" \
        $eco_setup_margin $setup_short $eco_hold_margin $hold_short]
    if {!$setup_short && !$hold_short} {
        break
    }
    global_route -start_incremental
    if {$setup_short} {
        eco_repair_setup $eco_setup_margin
    }
    if {$hold_short} {
        repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
    }
    legalize_new
    connect_supplies
    reroute "repaired, round $round"
    extract_for_repair
    note_timing "round $round"
    set setup [expr {min([worst -max slow], [worst -max fast])}]
    if {!$hold_short && $setup - $last_setup < 0.010} {
        break
    }
    set last_setup $setup
}

report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 \
    > $reports/7_eco_patch_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/7_eco_patch_hold.rpt

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
set added 0
set moved 0
set resized 0
set kept [dict create]
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        incr added
        continue
    }
    dict set kept $name 1
    lassign [dict get $start $name] place master orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        puts $changes "resized cell $name $master [[$inst getMaster] getName]"
    }
    if {$place ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        puts $changes "moved cell $name"
    }
}
set gone [expr {[dict size $start] - [dict size $kept]}]
puts $figures "cells added $added, removed $gone, moved $moved, resized $resized"
close $changes
close $figures

save_stage 7_eco
