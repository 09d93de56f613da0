# =============================================================================
# scan_swap.tcl  Plain flops to scan flops after the floorplan
# =============================================================================

source flow/common/setup.tcl
source flow/common/floorplan_procs.tcl

load_stage 2_floorplan

set block      [block]
set scan_net   [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
    error "FLOW: scan_en drives no net"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# The twin takes over the connections and then the name of the flop. SCD
# stays open until the chains are stitched after placement.
# The released two-lane partition lets its scan flops leave their unit's
# region and seed. A level that sets scan_keeps_regions keeps both.
set keep_regions [expr {[info exists scan_keeps_regions] && $scan_keeps_regions}]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_net
    if {$keep_regions} {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group addInst $scan_flop
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $scan_flop setLocation {*}[$inst getLocation]
            $scan_flop setPlacementStatus PLACED
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "FLOW: $swapped flops swapped to scan flops"

connect_supplies
save_stage 3_scan
