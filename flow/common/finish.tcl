# =============================================================================
# finish.tcl  Fill cells, metal fill and hand-off files
# =============================================================================

source flow/common/setup.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

# The last routed stage: the repair, or the sizing where the grade has one
load_stage $::env(FINISH_STAGE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [level_file backend.tcl]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $filler_cells
connect_supplies
check_placement

density_fill -rules $platform/fill.json

# The fill rules know nothing of the reserved Metal5 tracks, so every Metal5
# fill shape within a track's keep-out is taken out again. Fill above the
# level's own top layer is dropped too, because the level above owns it.
set metal5       [[ord::get_db_tech] findLayer Metal5]
set top_level    [[[ord::get_db_tech] findLayer $fill_top_layer] getRoutingLevel]
set track_pitch  [dbu 1.68]
set keep_out     [dbu 0.34]
set removed 0
set dropped 0

# Outlines of hardened blocks, which own their layers below block_fill_layer
set block_boxes {}
if {[info exists block_fill_layer]} {
    set block_level [[[ord::get_db_tech] findLayer $block_fill_layer] getRoutingLevel]
    set halo [dbu $block_fill_halo]
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition} {
            set box [$inst getBBox]
            lappend block_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
}
set cleared 0

foreach fill [[block] getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] > $top_level} {
        odb::dbFill_destroy $fill
        incr dropped
        continue
    }
    if {[llength $block_boxes] && [[$fill getTechLayer] getRoutingLevel] < $block_level} {
        set rect [$fill getRect]
        set inside 0
        foreach box $block_boxes {
            lassign $box x1 y1 x2 y2
            if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                set inside 1
                break
            }
        }
        if {$inside} {
            odb::dbFill_destroy $fill
            incr cleared
            continue
        }
    }
    if {[$fill getTechLayer] ne $metal5} {
        continue
    }
    set rect [$fill getRect]
    set low  [expr {([$rect yMin] - $keep_out + $track_pitch) / $track_pitch}]
    set high [expr {([$rect yMax] + $keep_out - 1) / $track_pitch}]
    if {$low <= $high} {
        odb::dbFill_destroy $fill
        incr removed
    }
}
puts "FLOW: $removed Metal5 fill shapes off the reserved tracks, $dropped above $fill_top_layer"
if {[llength $block_boxes]} {
    puts "FLOW: $cleared fill shapes off the [llength $block_boxes] blocks below $block_fill_layer"
}

save_stage 8_final

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
write_def $build/final.def
write_verilog -remove_cells $filler_cells $build/final.v
write_sdc $build/final.sdc

set reports $build/reports
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
set figures [open $reports/8_final_figures.txt w]
foreach scene [sta::scenes] {
    puts $figures [format "%-6s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" [$scene name] \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}

# Utilization over the free area that the floorplan recorded, fill left out
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $filler_cells} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set free_area [[odb::dbDoubleProperty_find [block] flow_free_area] getValue]
puts $figures [format "cells %d  cell area %.0f um2  utilization %.1f %%" \
    [llength [[block] getInsts]] $cell_area [expr {100 * $cell_area / $free_area}]]
close $figures
