# =============================================================================
# settings.tcl  Deep-history partition settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set sample_bank    RM_IHPSG13_2P_512x32_c2_bm_bist
set param_bank     RM_IHPSG13_2P_256x16_c2_bm_bist
# The derivative's cells after scan fill 52.2% of release 1.4's free core
# (the floorplan report), against the requirements' 52%. The floorplan
# check judges the placed figure against this start. With the rows fixed
# it sizes nothing.
set utilization    0.522

# The derivative keeps release 1.4's outline of 1,165.44 x 2,245.32 um and
# its strips, slots and bands, whatever its own cell area. With one more
# south row the stack moves up a row, and the rows under each north-facing
# half then bring their wells within 1.8 um of the SRAM's.
set fixed_rows     {core 592 south 7 writer 11}

# Placed utilization accepted around the starting figure, in points. The
# port buffers and the repair come on top of the start.
set utilization_band {-1.0 3.0}

# Die to core, in microns: bottom, top, west, east
set core_margin    {3.78 3.78 1.92 1.92}

# Column for the lanes, the generators and the vertical traffic east of the
# banks' halo. Its width sets the top's aspect, because the height follows
# from the area.
set column_width   456.00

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
set band_region_reach 90.0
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
# The lanes beside bank 2 left 3 tracks short in the column at 0.62
set place_density  0.58
set place_seeded   1
set clock_buffer_padding 2
set guide_regions  {band0 band1 band2 band3 column0 column1 column2 column3 params}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chains {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
}
set sync_first_stages {}
set lockup_latch   sg13g2_dllrq_1
set lockups_beside_flop 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Islands serve every placed cell of the core within the reach. None stands
# in the band mouths, from 150 um west of the SRAMs' east edges (x = 687 um)
# to 53 um east of them, where the bands' traffic enters the column. With
# islands up to x = 610 um the partition lacked 66 tracks before detailed
# routing, against 24 with this keepout (Specification, section 21).
set spare_reach    150.0
set spare_area     {0 0 1300.00 2500.00}
set spare_keepouts {{540 0 760 1927.80}}
