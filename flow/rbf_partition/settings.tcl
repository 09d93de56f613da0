# =============================================================================
# settings.tcl  Channel-group partition settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set sample_bank    RM_IHPSG13_2P_512x32_c2_bm_bist
set param_bank     RM_IHPSG13_2P_256x16_c2_bm_bist
set utilization    0.52

# Placed utilization accepted around the starting figure, in points. The
# port buffers and the repair come on top of the start.
set utilization_band {-1.0 3.0}

# Die to core, in microns: bottom, top, west, east
set core_margin    {3.78 3.78 1.92 1.92}

# Column for the vertical traffic east of the banks' halo. Its width sets
# the top's aspect, because the height follows from the area. With 529,661
# um2 of cells after scan at 52% and 704,848 um2 of SRAM slots, a core of
# 955.20 um takes 480 rows, for a die of 959.04 x 1,814.40 um. Four of them
# with the top's channels and side margins make 3,916.80 um, and the top's
# strip of 33 rows makes it 1,957.70 um tall (2.00 to 1).
set column_width   259.20

# Halos of the SRAMs in microns: west, pin side, east, back. The pin side
# holds the pin access and the east side belongs to the column.
set bank_halo      {0 6 10 2}

# Units that live at the ends of the partition, by instance path
set north_units    {u_writer/* u_writer.*}
set south_units    {u_params/* u_params.* u_accumulator/* u_accumulator.*}

# Units held to a region, and units whose placement starts in their band
# or beside their banks
set writer_units    {u_writer}
set generator_unit  {g_bank[%d].u_gen}
set lane_unit       {g_lane[%d].u_lane}

# Least heights of the end strips in rows
set north_rows_min 2
set south_rows_min 5

# Orientations that the macro check accepts
set macro_orientations {R0 MX}

set pin_layer      Metal4
set smp_pin_pitch  2.88

# Reserved Metal5 tracks from the die origin
set track_pattern  1.68

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set supply_layer   TopMetal1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density  0.62
set place_seeded   1

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
}
set sync_first_stages {}
set lockup_latch   sg13g2_dllrq_1
