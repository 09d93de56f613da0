# =============================================================================
# backend.tcl  Partition clock trunk, routing and finish settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# No buf_2: routed leaf nets in the lanes came out longer than the tree's
# estimate, and a buf_2 leaf then arrived up to 0.3 ns late.
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set trunk_buffer         sg13g2_buf_16

# Liberty's fanout limit of 8 binds the clock nets as well. A level's
# settings can give the clusters a wider reach.
set cts_cluster_size     8
if {![info exists cts_cluster_diameter]} {
    set cts_cluster_diameter 40
}

# The partition's share of the block's skew is 0.45 ns. The builder plans
# up to its limit and routing adds to that, so it is given less.
set cts_max_skew         0.30

# Trunk up the east column. The floorplan records the bands, and each one
# gets a tap at its centre height. Each fork sits halfway between the two
# that it feeds, so every tap is the same wire length from the root. Each
# node is {name parent x y} in microns, with the clock port as the parent
# of the root.
set column_x 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x [expr {max($column_x, [microns [[$inst getBBox] xMax]])}]
    }
}
set column_x [expr {$column_x + [lindex $bank_halo 2]}]
set trunk_x  [expr {$column_x + 12.0}]

set band_y {}
foreach {y0 y1} [[odb::dbStringProperty_find [block] flow_bands] getValue] {
    lappend band_y [expr {($y0 + $y1) / 2}]
}
if {[llength $band_y] ni {2 4}} {
    error "FLOW: [llength $band_y] bands recorded, 2 or 4 expected"
}

# Taps from north to south, then forks up to the root
set clock_taps {}
set level_nodes {}
foreach y $band_y {
    set name band_tap[llength $clock_taps]
    lappend clock_taps $name
    lappend level_nodes [list $name $y]
}
set clock_trunk {}
set depth 0
while {[llength $level_nodes] > 1} {
    set parents {}
    foreach {north south} $level_nodes {
        lassign $north north_name north_y
        lassign $south south_name south_y
        set name [expr {[llength $level_nodes] == 2 ? "trunk_mid" : "trunk_fork${depth}_[llength $parents]"}]
        set y [expr {($north_y + $south_y) / 2}]
        lappend clock_trunk [list $north_name $name $trunk_x $north_y] [list $south_name $name $trunk_x $south_y]
        lappend parents [list $name $y]
    }
    set level_nodes $parents
    incr depth
}
lassign [lindex $level_nodes 0] mid_name mid_y
lappend clock_trunk [list $mid_name trunk_root $trunk_x $mid_y]
lappend clock_trunk [list trunk_root clk $trunk_x 12.0]
set clock_trunk [lreverse $clock_trunk]

# Every clock sink goes to the band tap nearest in height, so the north
# strip joins the first band and the parameter bank and south strip join
# the last.

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Hold into the SRAMs needs margin at both corners beyond the uncertainty.
# Sign-off read an SRAM data input 0.11 ns below the global route estimate
# at the fast corner, after the detailed route and with minimum RC.
set hold_margin          0.15
set setup_margin         0.05

# Repair on the routed database keeps these in hand at the slow and fast
# corners, ahead of the fill
set eco_setup_margin     0.15
set eco_hold_margin      0.12

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers        Metal2-Metal5
set clock_layers         Metal4-Metal5
set route_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode        sg13g2_antennanp
set antenna_margin       30

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# Plain fill cells only, because decap cells break rule M1.b
set filler_cells         {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set fill_top_layer       TopMetal1
