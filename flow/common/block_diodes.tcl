# =============================================================================
# block_diodes.tcl  Antenna diodes at the pins of hardened blocks
# =============================================================================

# The antenna check of the router counts only what the LEF views give. The
# partition's abstract carries no antenna values, and an SRAM's LEF gives
# only part of the wire and gate behind each of its pins, so a net across a
# block's edge can break the kit's ratio in the GDS while the check passes.
# A gate inside a block, or a gate that a block drives, counts a driver only
# from the metal that joins it, and the route across the edge can reach it
# from a higher layer than it leaves. Each signal input of a block therefore
# gets a diode beside its pin, and each gate that a partition's output
# drives gets a diode beside it. The diode is joined from Metal1, so it
# counts at every layer above.
#
# Inputs held by a tie cell are left out, since the tie stands beside the
# pin and its own diffusion joins the net from Metal1. Clock inputs are left
# out, since a diode would load the tree and give its net one more pin to
# reach from the clock layers. Only the strict antenna check of the GDS
# (make antenna-strict) judges both kinds.

# Pins that want a diode, each as an iterm and the point beside which its
# diode stands, in database units
proc diode_targets {} {
    set targets {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm getIoType] eq "INPUT"} {
                if {[tied_net $net]} {
                    continue
                }
                lappend targets [list $iterm [beside_block $iterm $outline]]
            } elseif {[$iterm getIoType] eq "OUTPUT" && [partition_master $master]} {
                foreach load [$net getITerms] {
                    set load_inst [$load getInst]
                    if {[$load getIoType] ne "INPUT" || [[$load_inst getMaster] isBlock]
                        || [diode_master [$load_inst getMaster]]} {
                        continue
                    }
                    lappend targets [list $load [beside_cell $load_inst]]
                }
            }
        }
    }
    return $targets
}

proc diode_master {master} {
    return [string match sg13g2_antenna* [$master getName]]
}

proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Just outside the block's edge nearest the pin
proc beside_block {iterm outline} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
        [list [expr {$x - [$outline xMin]}] west] \
        [list [expr {[$outline xMax] - $x}] east] \
        [list [expr {$y - [$outline yMin]}] south] \
        [list [expr {[$outline yMax] - $y}] north]]
    set side [lindex [lsort -integer -index 0 $gaps] 0 1]
    switch $side {
        west  { return [list [expr {[$outline xMin] - 1}] $y] }
        east  { return [list [expr {[$outline xMax] + 1}] $y] }
        south { return [list $x [expr {[$outline yMin] - 1}]] }
        north { return [list $x [expr {[$outline yMax] + 1}]] }
    }
}

# At the east side of the gate's cell
proc beside_cell {inst} {
    set box [$inst getBBox]
    return [list [$box xMax] [$box yMin]]
}

# The diodes of a net that stand within reach of a point
proc diode_near {net point reach} {
    lassign $point x y
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![diode_master [$inst getMaster]]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {max($dx, $dy) <= $reach} {
            return 1
        }
    }
    return 0
}

# Adds a diode beside every pin that has none within reach, before a
# legalization places it. Returns the number added.
proc place_block_diodes {diode reach} {
    set master [[ord::get_db] findMaster $diode]
    if {$master eq "NULL"} {
        error "FLOW: no diode master $diode"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set reach  [dbu $reach]
    set added 0
    set index 0
    foreach target [diode_targets] {
        lassign $target iterm point
        set net [$iterm getNet]
        if {[diode_near $net $point $reach]} {
            continue
        }
        while {[[block] findInst block_diode_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create [block] $master block_diode_$index]
        lassign $point x y
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        incr added
    }
    return $added
}

# Pins left without a diode within reach, as pin names
proc block_diode_misses {reach} {
    set reach [dbu $reach]
    set misses {}
    foreach target [diode_targets] {
        lassign $target iterm point
        if {![diode_near [$iterm getNet] $point $reach]} {
            lappend misses [$iterm getName]
        }
    }
    return $misses
}
