# =============================================================================
# settings.tcl  Low-power top-level settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set partition      rbf_partition
set utilization    0.56
set strip_routing_rows 3

# The revision keeps the four-lane outline of 4,108.80 x 2,081.52 um
set fixed_rows     {strip 35}

# Placed utilization accepted around the starting figure, in points
set utilization_band {-1.0 3.0}

# Die to core, in microns: bottom, top, west, east
set core_margin    {3.78 2.52 1.92 1.92}

# Partition row: margins at the west and east die edges and the channels
# between partitions, on the 0.48 um site grid
set side_margin    10.08
set channel_width  20.16
set channel_limit  30.0

# Partition y offsets stay on the reserved Metal5 track pattern
set track_pattern  1.68

# Rows of the top's own cells above the partitions, and the blocked gap
# between the south strip and the partitions' pins. The strip's last rail
# needs 5.04 um below the partitions for its jogged stack: with 4.20 um
# (33 rows) the grid left the two top rails of the strip unfed.
set north_rows     2
set north_rows_guarded 1
set north_gap      0.5
set south_gap      5.04

set pin_layer      Metal4

# Orientations that the macro check accepts
set macro_orientations {R0}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set supply_layer   TopMetal2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density  0.62

# The divider and the scaler pack wide buses beside the output pins, where
# global routing ran short
set place_routability 1

# Leaves of up to eight sinks within 100 um, against 60 um in 1.3
set cts_cluster_diameter 100

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers  Metal2-Metal5
set clock_layers   Metal4-Metal5

# The partition holds half of Metal3 back for its SRAM bands. The strip has
# no SRAM, and its Metal5 keeps only 209 of 279 tracks after the reserved
# ones and far fewer in a column of grid landings, so Metal3 takes the same
# adjustment as the layers above it.
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15}

# Every input of a partition gets an antenna diode beside its pin, and
# every gate that a partition drives one beside the gate, within this reach
# in microns (block_diodes.tcl)
set block_diode_reach 20.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains {
    {scan_in[8] scan_out[8]}
    {scan_in[9] scan_out[9]}
}
set sync_first_stages {*_reset/stage1_n*}
set lockup_latch   sg13g2_dllrq_1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Islands serve the strip below the partitions, with extras beside the gain
# register, the sequencer's sticky bits, the register file's clear mask and
# read data, and the scaler. None stands in the divider's hot spot at x =
# 1,600 to 1,800 um or in the rows above the partitions (Specification,
# section 21).
set spare_reach    150.0
set spare_area     {0 0 4108.80 138.0}
set spare_keepouts {{1600 0 1800 138.0} {0 138.0 4108.80 2081.52}}
set spare_extras {
    u_gain/out_gain*             4
    u_sequencer/status_sticky*   1
    u_regfile/cfg_clear_mask*    1
    u_regfile/axi_rdata*         1
    u_scaler/*                   1
}

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------
# After the repair on the routed database, cells on paths with more than
# this setup slack at both corners are sized down
set size_setup_slack 0.3
