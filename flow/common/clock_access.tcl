# =============================================================================
# clock_access.tcl  Non-leaf clock wire beyond pin access, and its mends
# =============================================================================

# Used by the repair stage on the routed database (eco.tcl), the 1.1 ECO
# (eco_patch.tcl) and the size-down stage. The route stage runs the same
# test and rounds inline.

# Wire of a non-leaf clock net off Metal4 and Metal5 beyond 1.0 um of pin
# access, via pads counted, as in the route stage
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

# Each stretch found is closed on its layer and the net routed again, for up
# to three rounds, as in the route stage
proc close_clock_jogs {trunks report} {
    set closures {}
    for {set round 0} {1} {incr round} {
        set jogged [dict create]
        foreach name $trunks {
            set jogs [clock_jogs [[block] findNet $name]]
            if {$jogs ne {}} {
                dict set jogged $name $jogs
            }
        }
        puts $::figures "non-leaf clock nets with wire beyond pin access after $round reroutes: [dict size $jogged]"
        if {![dict size $jogged] || $round == 3} {
            break
        }
        dict for {name jogs} $jogged {
            odb::dbWire_destroy [[[block] findNet $name] getWire]
            foreach jog $jogs {
                lappend closures [odb::dbObstruction_create [block] {*}$jog]
            }
        }
        detailed_route -output_drc $report -verbose 1 -bridge_antennas
    }
    foreach closure $closures {
        odb::dbObstruction_destroy $closure
    }
}

# Loads of a non-leaf clock net whose pin lies within reach of the driver's
# pin, each with the side away from the driver (1 east, -1 west). The tree
# builder at times sets a buffer in the site beside its driver. The two via
# stacks then leave the router no way between them on Metal4 and Metal5,
# and it joins them on Metal2 or Metal3 beyond the pin access, whatever the
# closures above (one net in the two-lane partition and one in the
# four-lane top, after three rounds each).
proc crowded_clock_loads {net reach} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return {}
    }
    set out [$driver getBBox]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set in [$iterm getBBox]
        set gap_x [expr {max([$in xMin] - [$out xMax], [$out xMin] - [$in xMax], 0)}]
        set gap_y [expr {max([$in yMin] - [$out yMax], [$out yMin] - [$in yMax], 0)}]
        if {max($gap_x, $gap_y) < $reach} {
            set side [expr {[$in xMin] + [$in xMax] >= [$out xMin] + [$out xMax] ? 1 : -1}]
            lappend loads [list [$iterm getInst] $side]
        }
    }
    return $loads
}
