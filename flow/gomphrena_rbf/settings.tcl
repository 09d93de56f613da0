# =============================================================================
# settings.tcl  Top-level settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set partition      rbf_partition
set utilization    0.56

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

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Flat, the block's mean clock arrival lies 0.228 ns later at the fast corner
# than the top's own, and out_i[3] read -0.003 ns of hold where the sign-off
# read +0.226 ns (run r32). The repair on the routed database holds these
# ports 0.16 ns beyond its own margin of 0.12 ns, so that about 0.05 ns is
# left flat.
set output_hold_ports {out_valid out_i* out_q* out_gain* out_line desc_ready}
set output_hold_extra 0.16

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains {
    {scan_in[8] scan_out[8]}
    {scan_in[9] scan_out[9]}
}
set sync_first_stages {*_reset/stage1_n*}
set lockup_latch   sg13g2_dllrq_1
