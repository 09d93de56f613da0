# =============================================================================
# synth.tcl  Synthesis script for either level
# =============================================================================

set top     $::env(LEVEL)
set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef -tech [lindex $::env(LEF_FILES) 0]
read_lef [lrange $::env(LEF_FILES) 1 end]

# Scan flops, latches and delay cells are kept for the layout steps, so that
# the scan swap finds only plain flops and the lockup latches stay apart.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# The library bars its clock gate, which the RTL instantiates by name.
unset_dont_use sg13g2_slgcp_1

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set_thread_count $::env(FLOW_THREADS)
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)

# Registers keep their names, polarity and count from the RTL, so that the
# sign-off RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart for the area report and for the floorplan queries.
set_keep_hierarchy -all -in_place

read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# An always-enabled clock gate would otherwise be folded into its clock net.
set_dont_touch [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"]

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------
synthesize -stages $build/synth_stages

report_results                > $reports/synth_results.txt
report_cell_usage             > $reports/synth_cells_by_module.txt
report_cell_usage -flat       > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_memories               > $reports/synth_memories.txt
report_checks -path_count 20  > $reports/synth_paths.txt

write_netlist $build/1_synth.v
