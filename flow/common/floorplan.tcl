# =============================================================================
# floorplan.tcl  Floorplan stage for either level
# =============================================================================

source flow/common/setup.tcl
source flow/common/floorplan_procs.tcl

read_verilog $build/1_synth.v
link_design $level

source [level_file floorplan.tcl]
connect_supplies

source_rules flow/common/rules_tracks.tcl
source_rules flow/common/rules_clock_layers.tcl

save_stage 2_floorplan
