# =============================================================================
# gain_floor.tcl  Settings of the release 1.1 gain-floor ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Registers whose next state the change sets, by their names in the patched
# synthesis. Those missing from the 1.0 top are added.
set eco_registers {
    u_regfile/cfg_gain_floor*
    {u_regfile/axi_rdata\[[0-7]\]*}
    u_sequencer/start_floor*
    u_sequencer/pair_floor*
    u_gain/out_gain*
}

# New cells and nets take this prefix
set eco_prefix     gf

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Each group of new registers enters its chain after a register of the same
# clock subtree, in bit order
set eco_scan_after {
    u_regfile/cfg_gain_floor {u_regfile/cfg_out_shift\[1\]*}
    u_sequencer/start_floor  {u_sequencer/start_shift\[1\]*}
    u_sequencer/pair_floor   {u_sequencer/pair_shift\[1\]*}
}
