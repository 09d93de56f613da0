# =============================================================================
# constraints.tcl  Top constraints of one mode at the block's ports
# =============================================================================

source flow/common/setup.tcl

load_stage 8_final

# The clock tree is not declared built, so the helper's at_mean_arrival
# gives the bare clock and every port budget counts from the ideal clock
# edge. That edge stands for the mean clock arrival at the block's
# registers, which the chip's own tree matches, and the written file names
# no pin inside the block.
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 4 $::env(HANDOFF_SDC).body

set body [open $::env(HANDOFF_SDC).body]
set text [read $body]
close $body
file delete $::env(HANDOFF_SDC).body

set mode [file rootname [file tail $::env(HANDOFF_MODE_SDC)]]
set out [open $::env(HANDOFF_SDC) w]
puts $out "# $mode: constraints of $level at its ports, for the chip"
puts $out "# Port delays count from each clock's edge at the block's registers,"
puts $out "# the mean arrival that the chip's clock tree must match."
puts -nonewline $out $text
close $out
