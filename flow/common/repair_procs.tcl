# =============================================================================
# repair_procs.tcl  Timing figures and sign-off-like parasitics for repair
# =============================================================================

# The 1.0 repair stage (eco.tcl) keeps its own copy of the timing and
# parasitics procedures, so that the released databases rebuild unchanged.
# The leaf test of clock nets and the clock access
# procedures are shared with it.

source flow/common/clock_nets.tcl
source flow/common/clock_access.tcl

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

# Parasitics as the sign-off timing reads them: the technology LEF's via
# resistance (the platform's figure is a tenth of it) and the nominal
# extraction with every capacitance scaled by 1.12 at the slow corner and
# 0.88 at the fast one
proc extract_for_repair {} {
    global platform build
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
    set nominal $build/repair_nominal.spef
    write_spef $nominal
    set spef [open $nominal]
    set text [read $spef]
    close $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
            error "FLOW: no capacitance unit in $nominal"
        }
        set file $build/repair_$corner.spef
        set spef [open $file w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner $file
        file delete $file
    }
    file delete $nominal
}

# Nets whose pins changed, moved or were resized since a snapshot of the
# cells, with their wires taken off for the incremental route
proc touched_nets {before} {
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
    return $touched
}

proc cell_snapshot {} {
    set before [dict create]
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $before
}

# Detailed routing of the open nets, then up to two rounds on the nets that
# the router's report still names
proc route_open_nets {report} {
    detailed_route -output_drc $report -verbose 1 -bridge_antennas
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
        puts $::figures "detailed route violations to route again, round $round: [dict size $offenders] nets"
        if {![dict size $offenders]} {
            return
        }
        dict for {name net} $offenders {
            if {[$net getSigType] eq "CLOCK" && ![leaf_clock_net $net]} {
                error "FLOW: a violation on clock net $name above the leaves"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route -output_drc $report -verbose 1 -bridge_antennas
    }
}
