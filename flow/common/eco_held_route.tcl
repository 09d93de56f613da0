# =============================================================================
# eco_held_route.tcl  Change's nets routed below the held layers
# =============================================================================

# A scratch session from the patched DEF: the router moves any net that it
# may touch, so every net outside the change becomes special, with its
# shapes as special wires, and only the change's nets are routed, on
# Metal2 to Metal4. A net that only gains pins keeps its shapes as its own
# fixed wiring and is routed from its nearest old pin to the new ones; the
# splice then adds that branch to its old wiring.

source flow/common/setup.tcl

read_def $build/7_eco_patched.def

set classes [open $build/reports/7_eco_nets.txt]
array set class {}
foreach line [split [string trim [read $classes]] \n] {
    set class([string map {\\ {}} [lindex $line 1]]) [lindex $line 0]
}
close $classes

# Names read from the DEF keep its escapes; the classes have none
array set by_name {}
foreach net [[block] getNets] {
    set by_name([string map {\\ {}} [$net getName]]) $net
}
proc plain {net} {
    return [string map {\\ {}} [$net getName]]
}

# -----------------------------------------------------------------------------
# Held wiring as special wires
# -----------------------------------------------------------------------------
proc hold_wiring {net {clear {}} {owner {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    if {$owner eq {}} {
        set owner $net
    }
    set swire [odb::dbSWire_create $owner ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $itr begin $wire
    while {[$itr next $shape]} {
        # Shapes over the pin that the branch starts from leave the held
        # wiring, so that the router can reach the pin, and stand as
        # blockages instead, so that no other net takes their place: the
        # splice puts them back
        if {$clear ne {}} {
            lassign $clear x1 y1 x2 y2
            if {[$shape xMax] >= $x1 && [$shape xMin] <= $x2 && [$shape yMax] >= $y1 && [$shape yMin] <= $y2} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set layers [expr {$via ne "NULL" ? [list [$via getBottomLayer] [$via getTopLayer]] : {}}]
                } else {
                    set layers [list [$shape getTechLayer]]
                }
                foreach layer $layers {
                    odb::dbObstruction_create [block] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
                continue
            }
        }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# A net is held when it has a shape on a held layer. The rest keep their
# routing as it is, and the router may move them to make room.
set held_layers {Metal5 TopMetal1 TopMetal2 Via4 TopVia1 TopVia2}
proc on_held_layer {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
            foreach layer {Via4 TopVia1 TopVia2} {
                if {[string match -nocase ${layer}* $name]} {
                    return 1
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $::held_layers} {
            return 1
        }
    }
    return 0
}

set held 0
set held_shapes 0
foreach net [[block] getNets] {
    set name [plain $net]
    if {[$net getSigType] in {POWER GROUND} || [info exists class($name)]} {
        continue
    }
    if {[on_held_layer $net]} {
        incr held_shapes [hold_wiring $net]
        $net setSpecial
        incr held
    }
}

# A net that loses a pin is routed anew, which a held shape forbids. Its
# wiring is gone from the patched DEF, so the start's DEF tells.
set start_held {}
set start [open $::env(ECO_START_DEF)]
set in_nets 0
set current {}
while {[gets $start line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets} {
        if {[regexp {^\s*- (\S+)} $line -> current]} {
            set current [string map {\\ {}} $current]
        }
        if {[regexp {\m(Metal5|TopMetal[12]|Via4\w*|TopVia[12]\w*)\M} $line] && $current ne {}} {
            dict set start_held $current 1
        }
    }
}
close $start
foreach name [array names class] {
    if {$class($name) eq "reroute" && [dict exists $start_held $name]} {
        error "ECO: $name loses a pin but has a shape on a held layer"
    }
}

# A net that gains pins and has no held shape is routed anew like the
# nets that lose pins
foreach name [array names class] {
    set net $by_name($name)
    if {$class($name) eq "branch" && ![on_held_layer $net]} {
        set class($name) reroute
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# A net that gains pins keeps one old pin, the nearest to its new ones
# that an earlier attempt did not find shut in
set kept_out {}
if {[info exists ::env(ECO_KEPT_OUT)] && [file exists $::env(ECO_KEPT_OUT)]} {
    set file [open $::env(ECO_KEPT_OUT)]
    set kept_out [split [string trim [read $file]] \n]
    close $file
}
set branch_pins 0
set hold_count 0
foreach name [array names class] {
    if {$class($name) ne "branch"} {
        continue
    }
    set net $by_name($name)
    set old {}
    set new {}
    foreach iterm [$net getITerms] {
        if {[string match eco_* [[$iterm getInst] getName]] || [string match spare_* [[$iterm getInst] getName]]} {
            lappend new $iterm
        } else {
            lappend old $iterm
        }
    }
    if {![llength $new]} {
        error "ECO: $name gains no spare pin"
    }
    lassign [[lindex $new 0] getAvgXY] found nx ny
    set keep {}
    set best {}
    foreach iterm $old {
        set label "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {$label in $kept_out} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {hypot($x - $nx, $y - $ny)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set keep $iterm
        }
    }
    if {$keep eq {}} {
        error "ECO: $name has no old pin left to start its branch from"
    }
    # The old wiring and the other old pins move to a special net of their
    # own for this session, so that they are one net and fixed, and the
    # router connects the kept pin to the new ones where the old wiring
    # leaves it room, at the spacing of another net
    set hold [odb::dbNet_create [block] "eco_hold_[incr ::hold_count]"]
    hold_wiring $net {} $hold
    foreach iterm $old {
        if {$iterm ne $keep} {
            $iterm disconnect
            $iterm connect $hold
        }
    }
    $hold setSpecial
    foreach bterm [$net getBTerms] {
        error "ECO: $name gains a branch but reaches a port"
    }
    incr branch_pins [llength $new]
}
puts "ECO: $held nets held with $held_shapes shapes, [array size class] nets to route"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Every regular net gets guides, and the detailed router keeps the wiring
# of the nets that have it, routing only the change's nets and moving
# neighbours where it must
set_routing_layers -signal Metal2-Metal4
global_route -allow_congestion -verbose
detailed_route -output_drc $build/reports/7_eco_route_drc.rpt -verbose 1

# The held shapes go back out before the DEF is written: the splice keeps
# those nets as the patched DEF has them
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $build/7_eco_scratch.def
set out [open $build/reports/7_eco_route_classes.txt w]
foreach name [lsort [array names class]] {
    puts $out [list $class($name) $name]
}
close $out
