# =============================================================================
# eco_spares_finish.tcl  Spliced change: fill below Metal5 and hand-off files
# =============================================================================

source flow/common/setup.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }

read_def $build/7_eco_spliced.def
source $build/reports/7_eco_properties.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source [level_file backend.tcl]
connect_supplies

# The DEF carries no routing layers, which the base set and later checks read
set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl

# -----------------------------------------------------------------------------
# Metal fill below the held layers
# -----------------------------------------------------------------------------
# The fill rules cover every layer, so whatever they add at Metal5 and above
# is taken out again: those layers keep the base's fill as it stands.
set held_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set held_fill {}
foreach fill [[block] getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] >= $held_level} {
        set rect [$fill getRect]
        lappend held_fill [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}
set held_fill [lsort $held_fill]

density_fill -rules $platform/fill.json

set dropped 0
set added 0
foreach fill [[block] getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] >= $held_level} {
        set rect [$fill getRect]
        set key [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[lsearch -sorted -exact $held_fill $key] < 0} {
            odb::dbFill_destroy $fill
            incr dropped
        }
    } else {
        incr added
    }
}
puts "ECO: $added fill shapes below Metal5, $dropped new ones at Metal5 and above dropped"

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
close $figures
