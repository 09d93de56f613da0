# =============================================================================
# settings.tcl  Low-power partition settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set sample_bank    RM_IHPSG13_2P_512x32_c2_bm_bist
set param_bank     RM_IHPSG13_2P_256x16_c2_bm_bist
# The revision's cells after scan fill 53.8% of the four-lane outline's
# free core (the floorplan report), against 52% for the four-lane grade.
# The floorplan check judges the placed figure against this start. With
# the rows fixed it sizes nothing.
set utilization    0.538

# The revision keeps the four-lane outline of 1,007.04 x 1,927.80 um and
# its strips, slots and bands, whatever its own cell area
set fixed_rows     {core 508 south 7 writer 17}

# Placed utilization accepted around the starting figure, in points. The
# port buffers and the repair come on top of the start.
set utilization_band {-1.0 3.0}

# Die to core, in microns: bottom, top, west, east
set core_margin    {3.78 3.78 1.92 1.92}

# Column for the vertical traffic east of the banks' halo. Its width sets
# the top's aspect, because the height follows from the area. The column is
# 48 um wider than at two lanes, for a die of about 1,007 x 1,916 um and a
# top of about 2 to 1 (Specification, section 20).
set column_width   297.60

# Halos of the SRAMs in microns: west, pin side, east, back. The pin side
# holds the pin access and the east side belongs to the column.
set bank_halo      {0 6 20 2}

# Units that live at the ends of the partition, by instance path
set north_units    {u_writer/* u_writer.*}
set south_units    {u_params/* u_params.* u_accumulator/* u_accumulator.*}

# Units held to a region, and units whose placement starts in their band
# or beside their banks
set writer_units    {u_writer}
set generator_unit  {g_bank[%d].u_gen}
set lane_unit       {g_lane[%d].u_lane}
set bank_unit       {g_bank[%d].u_bank}
set band_regions    {generator bank}
# The generator's logic reaches 300 um into the column, against 90 um in
# 1.3. Held to 90 um, its store and read selects crowded the band's west
# end, and the nets that every generator takes ran between the bands'
# west ends through the die margin beside the banks.
set band_region_reach 300.0
set scan_keeps_regions 1
set param_units     {u_params}
set param_region_width 100.0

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
set clock_buffer_padding 2

# Leaves of up to eight sinks within 100 um, against 40 um in 1.3
set cts_cluster_diameter 100
set guide_regions  {band0 band1 band2 band3 params}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
}
set sync_first_stages {}
set lockup_latch   sg13g2_dllrq_1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Islands serve every placed cell of the core within the reach. None stands
# in the band mouths, from 150 um west of the SRAMs' east edges (x = 687 um)
# to 53 um east of them, where the bands' traffic enters the column. With
# islands up to x = 610 um the partition lacked 66 tracks before detailed
# routing, against 24 with this keepout (Specification, section 21).
set spare_reach    150.0
set spare_area     {0 0 1007.04 1927.80}
set spare_keepouts {{540 0 760 1927.80}}

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------
# After the repair on the routed database, cells on paths with more than
# this setup slack at both corners are sized down
set size_setup_slack 0.3

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The repair on the routed database reads the parasitics as sign-off
# extracts them (eco.tcl), so that it finds each SRAM output whose route
# takes it over the macro's 64 fF load limit.
set eco_signoff_parasitics 1

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Every input of an SRAM that logic drives gets an antenna diode beside its
# pin, within this reach in microns (block_diodes.tcl)
set block_diode_reach 20.0
