# =============================================================================
# backend.tcl  Top clock trunk, repair and finish settings
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set trunk_buffer         sg13g2_buf_16
set cts_cluster_size     8
if {![info exists cts_cluster_diameter]} {
    set cts_cluster_diameter 60
}

# The top's share of the block's skew is 0.1 ns between the partitions'
# clock pins and 0.15 ns between its own leaves and the partitions' leaves.
set cts_max_skew         0.20

# Trunk along the strip's middle row from the clock pin to one tap at the
# midpoint of the four partition clock pins, with a repeater at most 760 um
# from the last. The tree builder balances everything below the tap and
# takes each partition's insertion delay from the middle of its leaf spread.
set clock_pin [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set clock_x   [microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set part_pins {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [[$inst findITerm clk] getBBox]
        lappend part_pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set tap_x     [expr {([tcl::mathfunc::min {*}$part_pins] + [tcl::mathfunc::max {*}$part_pins]) / 2}]
set row_pitch [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set trunk_y   [expr {[lindex $core_margin 0] + 15 * $row_pitch}]
set repeaters [expr {int(ceil(($tap_x - $clock_x) / 760.0)) - 1}]

set clock_trunk [list [list trunk_root clk $clock_x [lindex $core_margin 0]]]
set parent trunk_root
for {set k 1} {$k <= $repeaters} {incr k} {
    set x [expr {$clock_x + $k * ($tap_x - $clock_x) / ($repeaters + 1)}]
    lappend clock_trunk [list trunk_$k $parent $x $trunk_y]
    set parent trunk_$k
}
lappend clock_trunk [list strip_tap $parent $tap_x $trunk_y]
set clock_taps {strip_tap}

# The cfg_clk registers must see the same latency as the core leaves in the
# strip, which wait behind the partitions' insertion delay. A held chain of
# buffers from the cfg_clk pin along the strip's middle row adds that
# latency, and the tree builder balances the registers below its end. The
# chain is built once, before the tree.
set delay_buffer   sg13g2_buf_4
set delay_stages   18
set delay_spacing  15.0

if {[[block] findInst cfg_delay_1] eq "NULL"} {
    set cfg_port [[block] findBTerm cfg_clk]
    set cfg_net  [$cfg_port getNet]
    set loads    [$cfg_net getITerms]
    set cfg_box  [[lindex [$cfg_port getBPins] 0] getBBox]
    set x        [microns [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2}]]
    set master   [[ord::get_db] findMaster $delay_buffer]
    set driven   $cfg_net
    for {set k 1} {$k <= $delay_stages} {incr k} {
        set inst [odb::dbInst_create [block] $master cfg_delay_$k]
        set net  [odb::dbNet_create [block] cfg_clk_delay_$k]
        $net setSigType CLOCK
        [$inst findITerm A] connect $driven
        [$inst findITerm X] connect $net
        $inst setLocation [dbu [expr {$x + $k * $delay_spacing}]] [dbu $trunk_y]
        $inst setPlacementStatus PLACED
        set driven $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $driven
    }
    set_dont_touch [get_cells cfg_delay_*]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set hold_margin          0.10
set setup_margin         0.05

# Repair on the routed database keeps these in hand at the slow and fast
# corners, ahead of the fill
set eco_setup_margin     0.15
set eco_hold_margin      0.12
set eco_signoff_parasitics 1

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set antenna_diode        sg13g2_antennanp
set antenna_margin       30

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------
# Plain fill cells only, because decap cells break rule M1.b
set filler_cells         {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set fill_top_layer       TopMetal2

# The partitions fill their own layers, so the top's fill stays 1 um clear of
# each partition below this layer.
set block_fill_layer     TopMetal2
set block_fill_halo      1.0
