# =============================================================================
# spare_faults.tcl  One spare-cell change in a copy of a database
# =============================================================================

# The islands' gates, ties and tie nets are dont_touch, which the database
# enforces on every edit, so the flags are cleared first.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

proc spare {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "spare_faults: no instance $name"
    }
    return $inst
}

switch -- $fault {
    none {
        # Every spare cell removed
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "fault: $removed spare cells removed"
    }
    tie {
        # The tie-high cell of the first island removed, its net left behind
        odb::dbInst_destroy [spare spare_00_tiehi]
        puts "fault: spare_00_tiehi removed"
    }
    open {
        # One input of a free gate taken off its tie net
        [[spare spare_01_nand0] findITerm A] disconnect
        puts "fault: spare_01_nand0/A disconnected"
    }
    flop_clock {
        # A spare flop taken off its tie net onto the clock of a stitched flop
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
                set clock [[$inst findITerm CLK] getNet]
                break
            }
        }
        set pin [[spare spare_00_ff0] findITerm CLK]
        $pin disconnect
        $pin connect $clock
        puts "fault: spare_00_ff0/CLK moved to [$clock getName]"
    }
    flop_island {
        # A spare flop clocked from the tie net of another island
        set pin [[spare spare_01_ff1] findITerm CLK]
        $pin disconnect
        $pin connect [$block findNet spare_00_lo]
        puts "fault: spare_01_ff1/CLK moved to spare_00_lo"
    }
    tie_low {
        # The tie-low cell of the first island removed, so its flops' clock
        # net is left undriven
        odb::dbInst_destroy [spare spare_00_tielo]
        puts "fault: spare_00_tielo removed"
    }
    keepout {
        # A spare gate moved into the east halo of the first SRAM
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                break
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set gate [spare spare_00_nand0]
        $gate setLocation [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMin] + 10 * $dbu}]
        puts "fault: spare_00_nand0 moved beside [$inst getName]"
    }
    renamed {
        # Every spare cell renamed, so that no check knows it as a spare
        set renamed 0
        foreach inst [$block getInsts] {
            if {[regsub {^spare_} [$inst getName] reserve_ name]} {
                $inst rename $name
                incr renamed
            }
        }
        puts "fault: $renamed spare cells renamed reserve_*"
    }
    used {
        # Not a fault: a gate of the second island joined to nets of its own,
        # as a metal change would, which the map must count as used
        set inst [spare spare_01_nor]
        [$inst findITerm A] connect [odb::dbNet_create $block spare_test_in]
        [$inst findITerm Y] connect [odb::dbNet_create $block spare_test_out]
        puts "change: spare_01_nor joined to spare_test_in and spare_test_out"
    }
    default {
        error "spare_faults: unknown fault $fault"
    }
}

write_db $::env(FAULT_OUT)
