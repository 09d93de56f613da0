# =============================================================================
# abstract.tcl  Partition abstract and timing view of a stage
# =============================================================================

source flow/common/setup.tcl

set stage $::env(ABSTRACT_STAGE)
load_stage $stage
scan $stage %d step

if {$step >= 6} {
    set ::clock_tree_built 1
}
read_constraints
if {$step >= 6} {
    set_propagated_clock [all_clocks]
}
if {$step >= 7} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

if {$::env(VIEW) ne "lef"} {
    write_timing_model -corner [lindex [sta::corners] 0] $build/${level}_$corner.lib
    exit
}

set block  [block]
set tech   [ord::get_db_tech]
set die    [$block getDieArea]
set metal5 [$tech findLayer Metal5]

# -----------------------------------------------------------------------------
# Signal wires
# -----------------------------------------------------------------------------
# Signal wires are left out. A Metal5 wire may lie 0.32 um from a reserved
# track, which a minimum wire on the track clears, but the writer merges it
# with the window obstruction below into one wide shape inside the keep-out.
# The layers under Metal5 are obstructed whole in any case.
set wires 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
puts "FLOW: wires of $wires signal nets left out of the abstract"

# -----------------------------------------------------------------------------
# Reserved tracks
# -----------------------------------------------------------------------------
# The writer's default bloat merges the Metal5 track blockages with the
# straps into one obstruction over every reserved track. The blockages are
# dropped, and the block's Metal5 is described by one obstruction in each
# window between two tracks, held off the track by the keep-out of a wide
# shape, so that the top sees the reserved tracks free and nothing else.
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
puts "FLOW: $windows Metal5 windows between reserved tracks obstructed"

# -----------------------------------------------------------------------------
# Lower layers
# -----------------------------------------------------------------------------
# The unrouted block would show the top free space on Metal1 to Metal4, so
# each layer is obstructed whole. The block's own Metal1 to Metal3 wires
# reach the edges, and a top wire there shorts them in the merged layout,
# which the top's LVS showed at the north edge.
foreach name {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# The signal pins are on Metal4 at the north and south edges. Metal4 is
# obstructed everywhere but in a window around each pin, one minimum
# spacing wider than the pin on its sides and inner end. A top wire then
# keeps its spacing to the obstruction only if it stays on the pin, so it
# also keeps it to the block's own Metal4, which lies at least that far
# from the pin. An open band at the edge let top wires break that spacing
# in the merged layout, and windows without the margin left an end of a
# top wire inside a pin too close to the obstruction beside it.
set metal4 [$tech findLayer Metal4]
set margin [$metal4 getSpacing]
set edge_pins [dict create north {} south {}]
set edge_depth [dict create north 0 south 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $metal4} {
                error "FLOW: pin [$bterm getName] is not on Metal4"
            }
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                error "FLOW: pin [$bterm getName] is on neither the north nor the south edge"
            }
            if {$edge eq "north"} {
                set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [$box yMax]]
            } else {
                set window [list [expr {[$box xMin] - $margin}] [$box yMin] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
            dict lappend edge_pins $edge $window
            dict set edge_depth $edge [expr {max([dict get $edge_depth $edge], [$box yMax] - [$box yMin] + $margin)}]
        }
    }
}

set south_y [expr {[$die yMin] + [dict get $edge_depth south]}]
set north_y [expr {[$die yMax] - [dict get $edge_depth north]}]
odb::dbObstruction_create $block $metal4 [$die xMin] $south_y [$die xMax] $north_y

set pieces 1
foreach edge {north south} {
    if {$edge eq "north"} {
        lassign [list $north_y [$die yMax]] band_y1 band_y2
    } else {
        lassign [list [$die yMin] $south_y] band_y1 band_y2
    }
    if {$band_y1 == $band_y2} {
        continue
    }
    set x [$die xMin]
    foreach pin [lsort -integer -index 0 [dict get $edge_pins $edge]] {
        lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
        if {$pin_x1 > $x} {
            odb::dbObstruction_create $block $metal4 $x $band_y1 $pin_x1 $band_y2
            incr pieces
        }
        # A window shallower than the band leaves the rest below it closed
        if {$edge eq "north" && $pin_y1 > $band_y1} {
            odb::dbObstruction_create $block $metal4 $pin_x1 $band_y1 $pin_x2 $pin_y1
            incr pieces
        } elseif {$edge eq "south" && $pin_y2 < $band_y2} {
            odb::dbObstruction_create $block $metal4 $pin_x1 $pin_y2 $pin_x2 $band_y2
            incr pieces
        }
        set x [expr {max($x, $pin_x2)}]
    }
    if {$x < [$die xMax]} {
        odb::dbObstruction_create $block $metal4 $x $band_y1 [$die xMax] $band_y2
        incr pieces
    }
}
puts "FLOW: Metal4 obstructed in $pieces pieces, open only around the pins"

write_abstract_lef -bloat_factor 0 $build/$level.lef
