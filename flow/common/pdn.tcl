# =============================================================================
# pdn.tcl  Power grid with jogged rail stacks
# =============================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Reserved Metal5 tracks and their keep-out for wide shapes
set track_pitch    [expr {round(1.68 * $dbu)}]
set wide_keepout   [expr {round(0.34 * $dbu)}]

# Straps, in microns
set rail_width     0.44
set strap5_width   1.00
set strap5_pitch   20.16
set top1_width     2.20
set top1_pitch     40.32
set top1_offset    10.08
set top2_width     4.00
set top2_pitch     40.00
set top2_offset    18.00
set pairs_per_partition 48
set pair_spacing   6.00

# Each strap feeds one rail of its net in this many, in turn with the next
# strap, below the limit
set stack_stride   1
set stride_limit   [[$block getDieArea] yMax]

if {$::level eq "rbf_partition"} {
  # The two TopVia1 pads of a jogged stack span 2.34 um, and a narrower
  # strap leaves a sliver of each pad beside it below the minimum width.
  set top1_width 2.40

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width \
    -pitch $top1_pitch -offset $top1_offset \
    -spacing [expr {$top1_pitch / 2 - $top1_width}] -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # One grid for each SRAM, because the strap offset runs from that macro's
  # own origin to the centre of the first free window above it. A strap
  # fills its window, and the VSS strap lies six windows above the VDD one.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master findMTerm VDDARRAY!] eq "NULL"} {
      continue
    }
    # The grid counts its offset from the macro's lower edge, which is not
    # the origin of a mirrored one.
    set origin_y [[$inst getBBox] yMin]
    set window [expr {(($origin_y + $track_pitch - 1) / $track_pitch) * $track_pitch}]
    set offset [expr {double($window + $track_pitch / 2 - $origin_y) / $dbu}]
    # pdngen reads -instances as unanchored regular expressions, and the
    # bank names hold brackets and dots, so each name is escaped and anchored.
    set pattern "^[regsub -all {[][\\.^$|()*+?{}]} [$inst getName] {\\&}]\$"
    set grid sram_[$inst getName]
    define_pdn_grid -name $grid -macro -instances [list $pattern] \
      -grid_over_boundary -starts_with POWER
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap5_width \
      -pitch $strap5_pitch -offset $offset \
      -spacing [expr {$strap5_pitch / 2 - $strap5_width}]
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
} else {
  # The top's stacks carry the same two TopVia1 pads as the partition's, and
  # a narrower strap leaves slivers of them below the minimum width.
  set top1_width 2.40

  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  # A Metal5 landing takes the three free tracks of its window out of the
  # router's whole gcell edge, and a pair's column of landings was where the
  # strip overflowed. Four times the pairs, each feeding every fourth rail,
  # keep each rail's feed pitch and quarter the landings in a column.
  set stack_stride 4
  # TopMetal1 runs in close pairs, one pair in every channel between two
  # partitions, so that both supplies pass from the strip to the north
  # margin there. The pitch divides the partition pitch, and the offset
  # puts a pair's centre on each channel's centre.
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rbf_partition"} {
      lappend parts [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set parts [lsort -integer -index 0 $parts]
  set part_pitch [expr {double([lindex $parts 1 0] - [lindex $parts 0 0]) / $dbu}]
  set channel_centre [expr {double([lindex $parts 0 1] + [lindex $parts 1 0]) / 2 / $dbu}]
  set pair_pitch [expr {$part_pitch / $pairs_per_partition}]
  set pair_offset [expr {fmod($channel_centre - double([[$block getCoreArea] xMin]) / $dbu
                              - ($top1_width + $pair_spacing) / 2, $pair_pitch)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width \
    -pitch $pair_pitch -offset $pair_offset -spacing $pair_spacing -extend_to_boundary
  add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width \
    -pitch $top2_pitch -offset $top2_offset \
    -spacing [expr {$top2_pitch / 2 - $top2_width}] -extend_to_boundary

  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Partition pins on TopMetal1
  define_pdn_grid -name partitions -macro -cells rbf_partition -grid_over_boundary
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

# TopMetal1 over a partition belongs to the partition. A blockage keeps the
# top's straps off it while pdngen runs.
set keep_off {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rbf_partition"} {
    set box [$inst getBBox]
    lappend keep_off [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# pdngen deletes a strap that reaches no rail, and its straight stacks to
# the rails off the free windows cannot pass the reserved-track blockages.
# The blockages are lifted while pdngen runs, and its stacks replaced below.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5 && [$box yMax] - [$box yMin] <= [$metal5 getWidth]} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach obstruction $keep_off {
  odb::dbObstruction_destroy $obstruction
}

# -----------------------------------------------------------------------------
# North margin stubs
# -----------------------------------------------------------------------------
# pdngen trims the TopMetal1 above the partitions to the pieces that its own
# vias reach, which leaves the margin's lower VSS rail without a landing.
# Its pieces are replaced by one stub over each strip strap, from the
# TopMetal1 spacing above the partitions to the die edge, and the strip
# straps under a partition stop at that spacing too. The margin rails are
# fed by these stubs and by the channel pairs.
if {$::level ne "rbf_partition"} {
  set top1 [$tech findLayer TopMetal1]
  set top1_space [$top1 getSpacing]
  set part_low [[$block getDieArea] yMax]
  set part_high 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rbf_partition"} {
      set part_low [expr {min($part_low, [[$inst getBBox] yMin])}]
      set part_high [expr {max($part_high, [[$inst getBBox] yMax])}]
    }
  }
  set stub_low [expr {$part_high + $top1_space}]

  # pdngen also ends each strip strap just above the last rail it joins,
  # which left the strip's top rails no landing inside the strap, so every
  # strip strap runs up to the same spacing below the partitions. The
  # margin rails reach the rest of the grid only through the channel
  # pairs, so every strap feeds every rail there.
  set stride_limit $part_low
  set stub_high [[$block getDieArea] yMax]
  set strip_high [expr {$part_low - $top1_space}]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set columns {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top1} {
          continue
        }
        if {[$box yMin] >= $part_high} {
          odb::dbSBox_destroy $box
        } elseif {[$box yMax] < $part_high} {
          lappend columns [list [$box xMin] [$box xMax]]
          if {[$box yMax] != $strip_high} {
            lassign [list [$box xMin] [$box yMin] [$box xMax]] x1 y1 x2
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $top1 $x1 $y1 $x2 $strip_high STRIPE
          }
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach column [lsort -unique $columns] {
      lassign $column x1 x2
      odb::dbSBox_create $swire $top1 $x1 $stub_low $x2 $stub_high STRIPE
    }
    puts "pdn: $name [llength [lsort -unique $columns]] TopMetal1 stubs in the north margin"
  }
}

# -----------------------------------------------------------------------------
# Jogged rail stacks
# -----------------------------------------------------------------------------

# Each stack lands on Metal5 in the nearest free window that its strap
# covers, and jogs on Metal4 to its rail.
set landing_half  [expr {round(0.31 * $dbu)}]
set landing_low   [expr {$wide_keepout + $landing_half}]
set landing_high  [expr {$track_pitch - $wide_keepout - $landing_half}]
set jog_limit     [expr {round(0.84 * $dbu)}]
set stack_half    [expr {round(0.73 * $dbu)}]
set pad_half      [expr {round(0.15 * $dbu)}]
set top_pad_half  [expr {round(0.75 * $dbu)}]
set cut_pitch     [expr {round(0.48 * $dbu)}]
set top_cut_pitch [expr {round(0.84 * $dbu)}]

set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  dict set layers $name [$tech findLayer $name]
}
set vias {}
foreach name {Via1_XX Via2_XX Via3_XX Via4_XX TopVia1EWNS} {
  dict set vias $name [$tech findVia $name]
}

# Landing centres within the jog limit of a rail, nearest first
proc landings {rail_y} {
  global track_pitch landing_low landing_high jog_limit
  set offset [expr {$rail_y % $track_pitch}]
  if {$offset >= $landing_low && $offset <= $landing_high} {
    return [list $rail_y]
  }
  set base [expr {$rail_y - $offset}]
  set candidates {}
  foreach window {-1 0 1} {
    foreach edge [list $landing_low $landing_high] {
      set y [expr {$base + $window * $track_pitch + $edge}]
      if {abs($y - $rail_y) <= $jog_limit} {
        lappend candidates [list [expr {abs($y - $rail_y)}] $y]
      }
    }
  }
  return [lmap candidate [lsort -integer -index 0 $candidates] {lindex $candidate 1}]
}

# Where a strap ends within the jog limit of a rail, as the north margin's
# stubs do above the partitions, both window edges can leave the TopVia1 pad
# outside the strap. The landing then takes the point nearest the rail that
# lies inside a free window, within the jog limit and inside the strap.
proc inner_landing {rail_y low_limit high_limit} {
  global track_pitch landing_low landing_high jog_limit
  set base [expr {$rail_y - $rail_y % $track_pitch}]
  set best ""
  foreach window {-1 0 1} {
    set low [expr {max($base + $window * $track_pitch + $landing_low, $rail_y - $jog_limit, $low_limit)}]
    set high [expr {min($base + $window * $track_pitch + $landing_high, $rail_y + $jog_limit, $high_limit)}]
    if {$low > $high} {
      continue
    }
    set y [expr {min(max($rail_y, $low), $high)}]
    if {$best eq "" || abs($y - $rail_y) < abs($best - $rail_y)} {
      set best $y
    }
  }
  return $best
}

proc replace_stacks {net} {
  global layers vias stack_half pad_half top_pad_half cut_pitch top_cut_pitch
  global landing_half jog_limit dbu stack_stride stride_limit

  # Rails and TopMetal1 straps of this net
  set straps {}
  set rails [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Straight stacks and their landing patches, found on the rails
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      if {![dict exists $rails $y]} {
        continue
      }
      foreach span [dict get $rails $y] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }

  # Jogged stacks
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  set missed 0
  set fed [dict create]
  set columns [lsort -integer -unique [lmap strap $straps {expr {([lindex $strap 0] + [lindex $strap 2]) / 2}}]]
  set rail_rows [lsort -integer [dict keys $rails]]
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    set x [expr {($sx1 + $sx2) / 2}]
    set x1 [expr {$x - $stack_half}]
    set x2 [expr {$x + $stack_half}]
    set column [lsearch -exact -integer $columns $x]
    dict for {rail_y spans} $rails {
      if {$rail_y < $stride_limit
          && ([lsearch -exact -integer $rail_rows $rail_y] + $column) % $stack_stride} {
        continue
      }
      foreach span $spans {
        lassign $span rx1 rx2
        if {$x1 < $rx1 || $x2 > $rx2} {
          continue
        }
        set land_y ""
        foreach y [landings $rail_y] {
          if {$y - $top_pad_half >= $sy1 && $y + $top_pad_half <= $sy2} {
            set land_y $y
            break
          }
        }
        if {$land_y eq ""} {
          set land_y [inner_landing $rail_y [expr {$sy1 + $top_pad_half}] [expr {$sy2 - $top_pad_half}]]
        }
        if {$land_y eq ""} {
          if {$rail_y >= $sy1 && $rail_y <= $sy2} {
            incr missed
          }
          continue
        }
        set low [expr {min($land_y, $rail_y)}]
        set high [expr {max($land_y, $rail_y)}]

        odb::dbSBox_create $swire [dict get $layers Metal5] \
          $x1 [expr {$land_y - $landing_half}] $x2 [expr {$land_y + $landing_half}] STRIPE
        odb::dbSBox_create $swire [dict get $layers Metal4] \
          $x1 [expr {$low - $pad_half}] $x2 [expr {$high + $pad_half}] STRIPE
        foreach layer {Metal3 Metal2} {
          odb::dbSBox_create $swire [dict get $layers $layer] \
            $x1 [expr {$rail_y - $pad_half}] $x2 [expr {$rail_y + $pad_half}] STRIPE
        }
        foreach dx [list [expr {-$top_cut_pitch / 2}] [expr {$top_cut_pitch / 2}]] {
          odb::dbSBox_create $swire [dict get $vias TopVia1EWNS] [expr {$x + $dx}] $land_y STRIPE
        }
        foreach dx [list -$cut_pitch 0 $cut_pitch] {
          set cut_x [expr {$x + $dx}]
          odb::dbSBox_create $swire [dict get $vias Via4_XX] $cut_x $land_y STRIPE
          foreach via {Via3_XX Via2_XX Via1_XX} {
            odb::dbSBox_create $swire [dict get $vias $via] $cut_x $rail_y STRIPE
          }
        }
        dict lappend fed "$rail_y $rx1 $rx2" $x
        incr count
      }
    }
  }

  # Longest rail stretch without a stack
  set widest 0
  dict for {rail_y spans} $rails {
    foreach span $spans {
      lassign $span rx1 rx2
      set xs [expr {[dict exists $fed "$rail_y $rx1 $rx2"] ? [dict get $fed "$rail_y $rx1 $rx2"] : {}}]
      set previous $rx1
      foreach x [lsort -integer $xs] {
        set widest [expr {max($widest, $x - $previous)}]
        set previous $x
      }
      set widest [expr {max($widest, $rx2 - $previous)}]
    }
  }
  puts "pdn: [$net getName] $removed straight-stack shapes replaced by $count jogged stacks"
  puts [format "pdn: %s longest rail stretch without a stack %.2f um" \
    [$net getName] [expr {double($widest) / $dbu}]]
  if {$missed} {
    error "FLOW: [$net getName] $missed rail crossings leave no landing within the jog limit inside the strap"
  }
}

foreach name {VDD VSS} {
  replace_stacks [$block findNet $name]
}

# Reserved-track blockages restored
foreach box $reserved {
  set obstruction [odb::dbObstruction_create $block $metal5 {*}$box]
  $obstruction setEffectiveWidth [$metal5 getWidth]
}
