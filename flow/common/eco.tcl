# =============================================================================
# eco.tcl  Timing repair on the routed database
# =============================================================================

source flow/common/setup.tcl
source flow/common/clock_nets.tcl
source flow/common/clock_access.tcl
source flow/common/block_diodes.tcl
source $::env(ROUTE_HOOK)

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

load_stage 7_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [level_file backend.tcl]

set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc legalize {} {
    source_rules flow/common/rules_padding.tcl
    detailed_placement
}

set reports $build/reports
set figures [open $reports/7_eco_figures.txt w]

proc note_timing {stage} {
    global figures
    foreach scene [sta::scenes] {
        puts $figures [format "%-8s %-6s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $stage [$scene name] \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene]]
    }
    flush $figures
}

proc worst {kind scene} {
    foreach candidate [sta::scenes] {
        if {[$candidate name] eq $scene} {
            return [worst_slack $kind -scene $candidate]
        }
    }
    error "FLOW: no scene $scene"
}

# Parasitics as the sign-off timing reads them, where the level asks for
# it: the technology LEF's via resistance (the platform's figure is a tenth
# of it) and the nominal extraction with every capacitance scaled by 1.12
# at the slow corner and 0.88 at the fast one. The top's cfg_clk to clk
# paths read 0.12 ns more hold slack from the plain extraction than at
# sign-off.
proc extract_for_repair {} {
    global platform build eco_signoff_parasitics
    if {![info exists eco_signoff_parasitics] || !$eco_signoff_parasitics} {
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
        return
    }
    set tech [ord::get_db_tech]
    set lef [open [lindex $::env(LEF_FILES) 0]]
    set name ""
    set cuts 0
    foreach line [split [read $lef] \n] {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
            set cut 0
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [$tech findLayer $name] setResistance $ohms
            incr cuts
        } elseif {[regexp {^END\s} $line]} {
            set name ""
        }
    }
    close $lef
    if {$cuts == 0} {
        error "FLOW: no cut resistance in [lindex $::env(LEF_FILES) 0]"
    }

    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    set nominal $build/7_eco_nominal.spef
    write_spef $nominal
    set spef [open $nominal]
    set text [read $spef]
    close $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "FLOW: no capacitance unit in $nominal"
        }
        set file $build/7_eco_$corner.spef
        set spef [open $file w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner $file
        file delete $file
    }
    file delete $nominal
}

# The router can end an incremental run with a violation that its last
# iterations no longer see. The nets named in the report are routed again
# from scratch, for up to two rounds. Non-leaf clock nets may be among them
# only where named in free.
proc route_offenders {report {free {}}} {
    global figures
    for {set round 1} {$round <= 2} {incr round} {
        set file [open $report]
        set offenders [dict create]
        foreach line [split [read $file] \n] {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [[block] findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set offenders $name $net
                }
            }
        }
        close $file
        puts $figures "detailed route violations to route again, round $round: [dict size $offenders] nets"
        if {![dict size $offenders]} {
            break
        }
        dict for {name net} $offenders {
            if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net] && $name ni $free} {
                error "FLOW: a violation on clock net $name above the leaves"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -verbose 1 -bridge_antennas
    }
}

extract_for_repair
note_timing routed

# -----------------------------------------------------------------------------
# Clock access
# -----------------------------------------------------------------------------
# A non-leaf clock net that the route stage's closures left with wire
# beyond pin access has its crowded loads moved away from the driver, within
# the row, and is routed again with them. Only those buffers are free to
# move: the rest of the tree is held, and the cells that legalization
# shifts take new routes.
set clock_access_reach 3.0
set clock_access_shift 6.0

set trunks {}
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
        lappend trunks [$net getName]
    }
}
set jogged {}
foreach name $trunks {
    if {[clock_jogs [[block] findNet $name]] ne {}} {
        lappend jogged $name
    }
}
puts $figures "non-leaf clock nets with wire beyond pin access: [llength $jogged]"

set crowded {}
foreach name $jogged {
    lappend crowded {*}[crowded_clock_loads [[block] findNet $name] [dbu $clock_access_reach]]
}
puts $figures "crowded clock loads moved: [join [lmap load $crowded {[lindex $load 0] getName}] { }]"

if {[llength $crowded]} {
    set before [dict create]
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    global_route -start_incremental
    set moved {}
    foreach load $crowded {
        lassign $load inst side
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $side * [dbu $clock_access_shift]}] $y
        lappend moved $inst
    }
    set held {}
    foreach net [[block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
    }
    legalize
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set access_trunks [lmap name [dict keys $touched] {expr {$name in $trunks ? $name : [continue]}}]
    route_nets_on_layers $access_trunks $clock_layers
    puts $figures "clock access: nets routed again [dict size $touched], of them non-leaf clock nets [llength $access_trunks]"
    connect_supplies
    global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 -bridge_antennas
    route_offenders $reports/7_eco_drc.rpt $access_trunks
    close_clock_jogs $access_trunks $reports/7_eco_drc.rpt
    check_antennas -report_file $reports/7_eco_antennas.rpt
    connect_supplies

    extract_for_repair
    note_timing access
}

# -----------------------------------------------------------------------------
# Output hold
# -----------------------------------------------------------------------------
# The output budgets count from the mean clock arrival of the block's
# registers. The views hide the partitions' leaves, which flat timing counts,
# and at the 1.0 top they move that reference about 0.23 ns later at the fast
# corner. Where the settings name such ports, their hold is repaired with
# that much more in hand, against the same reference pin.
if {[info exists output_hold_extra]} {
    set_output_delay {*}[at_mean_arrival clk] -min [expr {-$output_hold_extra}] -add_delay \
        [get_ports $output_hold_ports]
    note_timing outputs
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The fill that the finish stage adds costs about 0.1 ns of setup at the slow
# corner, so the repair keeps more than that in hand. Where both corners
# already hold their margins, the routed database passes unchanged.
set setup_short [expr {min([worst -max slow], [worst -max fast]) < $eco_setup_margin}]
set hold_short  [expr {min([worst -min slow], [worst -min fast]) < $eco_hold_margin}]
puts $figures [format "setup below %.3f ns: %d, hold below %.3f ns: %d" \
    $eco_setup_margin $setup_short $eco_hold_margin $hold_short]

# A detour of the detailed route can take a net past its driver's load
# limit, which the repair at global route did not see. The repair reads the
# global routes, which come out shorter than the extraction, so it keeps a
# fifth of each limit in hand.
set loads_over [sta::max_capacitance_violation_count]
puts $figures "pins over their capacitance limit: $loads_over"

if {$setup_short || $hold_short || $loads_over} {
    # Cells as they stand, so that every net at a new or moved pin is found
    set before [dict create]
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }

    # The clock tree and its sinks stay where they are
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

    # Nets at a hardened partition's pins keep their routes. Routed again,
    # one came into a pin between the abstract's obstructions with a jog
    # that left an end-of-line spacing fault.
    set kept 0
    if {[info exists partition]} {
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] ne $partition} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    set_dont_touch [get_nets [$net getName]]
                    incr kept
                }
            }
        }
    }
    puts $figures "nets at partition pins kept as routed: $kept"

    global_route -start_incremental
    if {$loads_over} {
        repair_design -cap_margin 20
    }
    if {$setup_short} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold_short} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    # A buffer that the repair puts in front of a block's pin takes the pin
    # away from its diode
    if {[info exists block_diode_reach]} {
        puts $figures "diodes added at block pins: [place_block_diodes $antenna_diode $block_diode_reach]"
    }
    legalize
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    set changed 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
            error "FLOW: the repair touched clock net $name above the leaves"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $figures "cells added, moved or resized: $changed, nets routed again: [dict size $touched]"
    connect_supplies
    global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt

    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1 -bridge_antennas

    route_offenders $reports/7_eco_drc.rpt
    check_antennas -report_file $reports/7_eco_antennas.rpt
    connect_supplies

    extract_for_repair
    note_timing repaired
}

if {[info exists block_diode_reach]} {
    set misses [block_diode_misses $block_diode_reach]
    puts $figures "block pins without a diode within $block_diode_reach um: [llength $misses]"
    if {[llength $misses]} {
        error "FLOW: block pins without a diode within $block_diode_reach um: [lrange $misses 0 19]"
    }
}

close $figures
save_stage 7_eco
