# =============================================================================
# abstract.tcl  Block abstract of the top for the chip
# =============================================================================

source flow/common/setup.tcl

load_stage 8_final

set block  [block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set metal5 [$tech findLayer Metal5]
set supply [$tech findLayer $supply_layer]

# -----------------------------------------------------------------------------
# Signal wires
# -----------------------------------------------------------------------------
# They are left out, as in the partition's abstract. Every layer that they
# use is obstructed in the steps that follow, and the writer would merge a
# Metal5 wire beside a reserved track with its window into one wide shape
# inside the keep-out.
set wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "HANDOFF: wires of $wires signal nets left out of the abstract"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# The grid also makes pins of the TopMetal1 strap ends at the north and
# south edges. The chip joins the block's grid on TopMetal2 alone, so only
# the TopMetal2 shapes stay pins, and TopMetal1 is obstructed whole.
set dropped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $supply} {
                odb::dbBox_destroy $box
                incr dropped
            }
        }
        if {[llength [$bpin getBoxes]] == 0} {
            odb::dbBPin_destroy $bpin
        }
    }
}
puts "HANDOFF: $dropped supply pin shapes off [$supply getName] left out"

# The writer also lists the grid's own TopMetal2 straps and TopVia2 stacks
# as obstructions, each on top of the pin of the same shape, where a chip
# router would see a short. The pins carry those shapes.
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set top [$via getTopLayer]
            } else {
                set top [$box getTechLayer]
            }
            if {$top eq $supply} {
                odb::dbSBox_destroy $box
                incr straps
            }
        }
    }
}
puts "HANDOFF: $straps [$supply getName] grid shapes left to the supply pins"

# -----------------------------------------------------------------------------
# Reserved tracks
# -----------------------------------------------------------------------------
# As in the partition's abstract: the track blockages are dropped, and
# Metal5 is obstructed in each window between two reserved tracks, held off
# each track by the keep-out of a wide shape.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5 && [$box yMax] - [$box yMin] <= [$metal5 getWidth]} {
        odb::dbObstruction_destroy $obstruction
    }
}

set track_pitch  [dbu 1.68]
set wide_keepout [dbu 0.34]
set windows 0
for {set track 0} {$track <= [$die yMax]} {incr track $track_pitch} {
    set y1 [expr {max($track + $wide_keepout, [$die yMin])}]
    set y2 [expr {min($track + $track_pitch - $wide_keepout, [$die yMax])}]
    if {$y2 - $y1 >= [dbu 0.39]} {
        odb::dbObstruction_create $block $metal5 [$die xMin] $y1 [$die xMax] $y2
        incr windows
    }
}
puts "HANDOFF: $windows Metal5 windows between reserved tracks obstructed"

# -----------------------------------------------------------------------------
# Other layers
# -----------------------------------------------------------------------------
# Every other layer is obstructed over the whole outline except around the
# pins on it, which are the signal pins on Metal4 at the north and south
# edges and the supply straps on TopMetal2. A full band along the edges
# would hide the block's own wiring between the pins, so each pin keeps a
# window of its own, one minimum spacing wider than the pin on its sides
# and beyond its inner end, as in the partition's abstract. The block's own
# metal lies at least that far from the pin, so a chip wire that stays on
# the pin clears both the obstruction and the block's wiring.
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 TopMetal1 TopMetal2}

# Parts of the die that no box covers, as rectangles. The die is cut into
# bands at every box's lower and upper edge, and a gap that runs on from
# one band into the next with the same x range grows into one rectangle.
proc uncovered {boxes} {
    set die [[block] getDieArea]
    set ys [list [$die yMin] [$die yMax]]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend ys [expr {max($y1, [$die yMin])}] [expr {min($y2, [$die yMax])}]
    }
    set ys [lsort -integer -unique $ys]
    set open [dict create]
    set rects {}
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            if {$by1 <= $y1 && $by2 >= $y2} {
                lappend spans [list $bx1 $bx2]
            }
        }
        set x [$die xMin]
        set gaps {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx1 sx2
            if {$sx1 > $x} {
                lappend gaps [list $x [expr {min($sx1, [$die xMax])}]]
            }
            set x [expr {max($x, $sx2)}]
        }
        if {$x < [$die xMax]} {
            lappend gaps [list $x [$die xMax]]
        }
        set next [dict create]
        foreach gap $gaps {
            dict set next $gap [expr {[dict exists $open $gap] ? [dict get $open $gap] : $y1}]
        }
        dict for {gap start} $open {
            if {![dict exists $next $gap]} {
                lappend rects [list [lindex $gap 0] $start [lindex $gap 1] $y1]
            }
        }
        set open $next
    }
    dict for {gap start} $open {
        lappend rects [list [lindex $gap 0] $start [lindex $gap 1] [$die yMax]]
    }
    return $rects
}

foreach name $obstructed_layers {
    set layer [$tech findLayer $name]
    set clearance [$layer getSpacing]
    set windows {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend windows [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    set rects [uncovered $windows]
    foreach rect $rects {
        odb::dbObstruction_create $block $layer {*}$rect
    }
    puts "HANDOFF: $name obstructed in [llength $rects] rectangles around [llength $windows] pin shapes"
}

write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)
