# =============================================================================
# place.tcl  Global placement, scan stitching and repair
# =============================================================================

source flow/common/setup.tcl
source flow/common/floorplan_procs.tcl

load_stage 4_pdn
read_constraints

set_routing_layers -signal Metal2-Metal5
source_rules flow/common/rules_clock_layers.tcl
source_rules flow/common/rules_padding.tcl

# The padding lives in the placer and not in the database, so it is set
# again before each legalization, whatever ran in between.
proc legalize {} {
    source_rules flow/common/rules_padding.tcl
    detailed_placement
}

# -----------------------------------------------------------------------------
# First placement
# -----------------------------------------------------------------------------
# A level whose floorplan seeds the units starts from those places, and a
# level with dense datapaths lets the placer spread where it finds the
# routing short.
set options [list -timing_driven -density $place_density]
if {[info exists place_seeded] && $place_seeded} {
    lappend options -skip_initial_place
}
if {[info exists place_routability] && $place_routability} {
    lappend options -routability_driven
}
global_placement {*}$options

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl
connect_supplies

global_placement -incremental -density $place_density

# A lockup latch takes the clock of the flop before it, but the placer pulls
# it toward the next flop, which may lie in another unit far away, and its
# clock branch then runs that far on Metal4 (antenna ratio 360 in the deep
# partition). Where the settings ask for it, each latch and its tie go back
# beside that flop.
if {[info exists lockups_beside_flop] && $lockups_beside_flop} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {![regexp {^(.*)__lockup(_tie)?$} [$inst getName] -> flop_name]} {
            continue
        }
        set flop [[block] findInst $flop_name]
        if {$flop eq "NULL"} {
            error "FLOW: no flop $flop_name before its lockup latch"
        }
        $inst setLocation {*}[$flop getLocation]
        incr moved
    }
    puts "FLOW: $moved lockup latches and ties placed beside their flops"
}

# Regions named in guide_regions only steer the placer. Port and repair
# buffers join no region, and a fence would push them out of the units
# that they serve, so these regions go before the repair.
if {[info exists guide_regions]} {
    foreach name $guide_regions {
        set region [[block] findRegion $name]
        if {$region eq "NULL"} {
            error "FLOW: no region $name"
        }
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# A blockage that guards rows until the port buffers are placed goes too
set guard [odb::dbStringProperty_find [block] flow_guard_box]
if {$guard ne "NULL"} {
    set box [lmap value [$guard getValue] {dbu $value}]
    set removed 0
    foreach blockage [[block] getBlockages] {
        set bbox [$blockage getBBox]
        if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
            odb::dbBlockage_destroy $blockage
            incr removed
        }
    }
    if {$removed != 1} {
        error "FLOW: guard blockage not found"
    }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# A level whose settings give spare_reach gains islands of spare cells here,
# after global placement and ahead of the port buffers and the repair.
if {[info exists spare_reach]} {
    source flow/common/spares.tcl
}

# -----------------------------------------------------------------------------
# Ports and repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

legalize

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# Setup only, hold after the tree
estimate_parasitics -placement
repair_timing -setup
legalize
check_placement
connect_supplies

save_stage 5_place
write_def $build/5_place.def
write_verilog $build/5_place.v
