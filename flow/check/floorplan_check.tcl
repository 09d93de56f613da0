# =============================================================================
# floorplan_check.tcl  Placed design against floorplan and scan targets
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [env_or LEVEL rbf_partition]
# A grade's level has settings of its own
proc settings_of {level} {
  set grade [env_or GRADE {}]
  if {$grade ne "" && [file exists flow/${level}_$grade/settings.tcl]} {
    return flow/${level}_$grade/settings.tcl
  }
  return flow/$level/settings.tcl
}

source [settings_of $level]
source flow/common/floorplan_procs.tcl

set database [env_or CHECK_DB {}]
if {[file extension $database] eq ".def"} {
  foreach lef [env_or CHECK_LEFS {}] {
    read_lef $lef
  }
  read_def $database
} elseif {$database ne ""} {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "floorplan_check: no design loaded and CHECK_DB not set"
  exit 2
}

set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set report {}
set misses 0

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc note {line} {
  global report
  puts $line
  lappend report $line
}

# One line a target. A miss lists its first faults under it.
proc verdict {name figure faults} {
  global misses
  set result [expr {[llength $faults] ? "MISS" : "PASS"}]
  note [format "%-34s %-42s %s" $name $figure $result]
  foreach fault [lrange $faults 0 14] {
    note "    $fault"
  }
  if {[llength $faults] > 15} {
    note "    ... [expr {[llength $faults] - 15}] more"
  }
  if {[llength $faults]} {
    incr misses
  }
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Standard cells that count as cell area: no fill, decap or tap
proc is_logic_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

# Spare cells are a reserve in the base layers, apart from the logic whose
# utilization the floorplan targets. A free spare flop has its clock on its
# own island's tie net, driven by that island's tie cell, and joins no chain.
proc is_spare {inst} {
  return [regexp {^spare_[0-9]+_} [$inst getName]]
}

proc is_free_spare_flop {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  if {![regexp "^${island}_(hi|lo)\$" [$net getName] -> side]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getInst] getName] eq "${island}_tie$side"} {
      return 1
    }
  }
  return 0
}

set srams {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "rbf_partition"} {
    lappend partitions [list [$inst getName] $inst]
  } else {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] {lindex $entry 1}]
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]

note "Floorplan check for $level"
note ""
note [format "%-34s %-42s %s" Target Measured Result]

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------

# Every target comes from the level's own settings. The top also counts
# the chains that pass through the partitions, from the partition's settings.
set target_utilization [expr {100.0 * $utilization}]
set track_pitch        [dbu $track_pattern]
set chains_expected    [llength $scan_chains]
if {$level eq "gomphrena_rbf"} {
  set partition_settings [interp create]
  $partition_settings eval [list source [settings_of $partition]]
  set partition_chains [llength [$partition_settings eval {set scan_chains}]]
  interp delete $partition_settings
  incr chains_expected [expr {[llength $partitions] * $partition_chains}]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# South and north halos of an SRAM. The kit's SRAMs have their pins on the
# south edge in R0 and on the north edge in MX.
proc sram_halos {sram} {
  global halo_pins halo_back
  if {[$sram getOrient] eq "R0"} {
    return [list $halo_pins $halo_back]
  }
  return [list $halo_back $halo_pins]
}

# Partition: cell area over the core less the SRAMs and their halos. Top:
# cell area in the south strip over the strip, channels and margins
# excluded. A placed design also carries the port buffers and the repair,
# hence the band above the target.
set cell_area 0.0
set spare_area 0.0
if {$level eq "rbf_partition"} {
  lassign $bank_halo halo_west halo_pins halo_east halo_back
  set blocked 0.0
  foreach sram $srams {
    lassign [box_of $sram] x1 y1 x2 y2
    lassign [sram_halos $sram] halo_south halo_north
    set x1 [expr {max($x1 - [dbu $halo_west], [$core xMin])}]
    set y1 [expr {max($y1 - [dbu $halo_south], [$core yMin])}]
    set x2 [expr {min($x2 + [dbu $halo_east], [$core xMax])}]
    set y2 [expr {min($y2 + [dbu $halo_north], [$core yMax])}]
    set blocked [expr {$blocked + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set free [expr {double([$core dx]) * [$core dy] - $blocked}]
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + double($x2 - $x1) * ($y2 - $y1)}]
    } else {
      set cell_area [expr {$cell_area + double($x2 - $x1) * ($y2 - $y1)}]
    }
  }
} else {
  set strip_top [$core yMax]
  foreach partition $partitions {
    set strip_top [expr {min($strip_top, [[$partition getBBox] yMin])}]
  }
  set free [expr {double([$core dx]) * ($strip_top - [$core yMin])}]

  # Rows added for routing lower the starting figure in proportion
  if {[info exists strip_routing_rows]} {
    set strip_rows 0
    foreach row [$block getRows] {
      if {[[$row getBBox] yMax] <= $strip_top} {
        incr strip_rows
      }
    }
    set target_utilization [expr {$target_utilization * ($strip_rows - $strip_routing_rows) / double($strip_rows)}]
  }
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      continue
    }
    lassign [box_of $inst] x1 y1 x2 y2
    if {($y1 + $y2) / 2 < $strip_top} {
      set cell_area [expr {$cell_area + double($x2 - $x1) * ($y2 - $y1)}]
    }
  }
}
set faults {}
if {$free > 0 && $spare_area > 0} {
  note [format "    spare cells outside the figure: %.1f%% of the free area" [expr {100.0 * $spare_area / $free}]]
}
if {$free <= 0} {
  lappend faults "no free area to measure"
  set measured 0.0
} else {
  set measured [expr {100.0 * $cell_area / $free}]
  lassign $utilization_band below above
  if {$measured < $target_utilization + $below || $measured > $target_utilization + $above} {
    lappend faults [format "%.1f%% outside %.1f%% to %.1f%%" $measured \
      [expr {$target_utilization + $below}] [expr {$target_utilization + $above}]]
  }
}
# The target holds for the placed database. A later database, such as the
# final one of an ECO, carries the tree and the repairs, and its figure is
# only reported.
if {[info exists ::env(CHECK_UTILIZATION)] && !$::env(CHECK_UTILIZATION)} {
  note [format "%-34s %-42s %s" [format "utilization (target %.1f%%)" $target_utilization] \
    [format "%.1f%%" $measured] "NOT JUDGED"]
  note "    judged on the placed database only; this one is after the tree and the repairs"
} else {
  verdict [format "utilization (target %.1f%%)" $target_utilization] [format "%.1f%%" $measured] $faults
}

# -----------------------------------------------------------------------------
# Macros: orientation, keep-outs, offsets
# -----------------------------------------------------------------------------

set macros [expr {$level eq "rbf_partition" ? $srams : $partitions}]
set faults {}
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    lappend faults "[$macro getName] is [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$macro getName] is [$macro getPlacementStatus], not fixed"
  }
}
if {![llength $macros]} {
  lappend faults "no macro found"
}
verdict "macro orientation [join $macro_orientations /]" "[llength $macros] macros" $faults

if {$level eq "rbf_partition"} {
  # Keep-outs as the flow sets them, and no cell inside one
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set keepouts {}
  set faults {}
  foreach sram $srams {
    lassign [box_of $sram] x1 y1 x2 y2
    lassign [sram_halos $sram] halo_south halo_north
    lappend keepouts [list [$sram getName] [expr {$x1 - [dbu $halo_west]}] \
      [expr {$y1 - [dbu $halo_south]}] [expr {$x2 + [dbu $halo_east]}] [expr {$y2 + [dbu $halo_north]}]]
    if {abs($x1 - [$core xMin]) >= $site} {
      lappend faults "[$sram getName] is not flush with the west core edge"
    }
  }
  if {$halo_east <= 0} {
    lappend faults "no east halo"
  }
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    set box [box_of $inst]
    foreach keepout $keepouts {
      if {[overlap $box [lrange $keepout 1 end]]} {
        lappend faults "[$inst getName] inside the keep-out of [lindex $keepout 0]"
      }
    }
  }
  verdict "SRAM keep-outs" "halo $bank_halo um" $faults

  # Banks north to south, the parameter bank at the south end, the column
  set faults {}
  set banks {}
  foreach sram $srams {
    if {[[$sram getMaster] getName] eq $sample_bank} {
      lappend banks [list [[$sram getBBox] yMin] [$sram getName] $sram]
    }
  }
  set order [lmap bank [lsort -integer -decreasing -index 0 $banks] {lindex $bank 1}]
  if {$order ne [lsort -dictionary $order]} {
    lappend faults "banks north to south are $order"
  }
  set banks [lmap bank $banks {lindex $bank 2}]
  set column_x1 [$core xMin]
  foreach sram $srams {
    set column_x1 [expr {max($column_x1, [[$sram getBBox] xMax] + [dbu $halo_east])}]
    if {[[$sram getMaster] getName] eq $param_bank} {
      foreach bank $banks {
        if {[[$bank getBBox] yMin] < [[$sram getBBox] yMax]} {
          lappend faults "[$bank getName] lies below the parameter bank"
        }
      }
    }
  }
  set column [expr {double([$core xMax] - $column_x1) / $dbu}]
  if {abs($column - $column_width) > $site_width} {
    lappend faults [format "east column %.2f um, not %.2f um" $column $column_width]
  }
  verdict "SRAM stack and east column" [format "column %.2f um" $column] $faults

  # The partition's own tracks start at the die origin
  set faults {}
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend faults "die origin at ([um [$die xMin]], [um [$die yMin]])"
  }
  verdict "die origin on the track pattern" "([um [$die xMin]], [um [$die yMin]])" $faults
} else {
  # Partitions west to east along the north edge, offsets and channels
  set faults {}
  set previous ""
  set widest 0
  foreach partition $partitions {
    lassign [$partition getOrigin] x y
    if {$y % $track_pitch} {
      lappend faults "[$partition getName] at y=[um $y], not a multiple of $track_pattern um"
    }
    if {$x % [dbu $site_width]} {
      lappend faults "[$partition getName] at x=[um $x], not a multiple of $site_width um"
    }
    if {$previous ne ""} {
      set channel [expr {[[$partition getBBox] xMin] - [[$previous getBBox] xMax]}]
      set widest [expr {max($widest, $channel)}]
      if {$channel <= 0} {
        lappend faults "[$partition getName] is not east of [$previous getName]"
      } elseif {$channel > [dbu $channel_limit]} {
        lappend faults "channel of [um $channel] um east of [$previous getName]"
      }
    }
    set previous $partition
  }
  if {[llength $partitions] != 4} {
    lappend faults "[llength $partitions] partitions, not 4"
  }
  verdict "partition offsets and channels" "widest channel [um $widest] um" $faults
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

proc pin_side {bterm} {
  global die
  lassign [box_of $bterm] x1 y1 x2 y2
  if {$y2 == [$die yMax]} {
    return north
  }
  if {$y1 == [$die yMin]} {
    return south
  }
  if {$x1 == [$die xMin]} {
    return west
  }
  if {$x2 == [$die xMax]} {
    return east
  }
  return inside
}

# Interfaces as {pattern side}, first match wins
if {$level eq "rbf_partition"} {
  set interfaces {
    {smp_*      north}
    {clk        south} {rst_n     south} {seq_*      south} {prm_*      south}
    {psum_*     south} {stat_*    south} {scan_*     south} {test_mode  south}
  }
} else {
  set interfaces {
    {smp*       north}
    {clk        south} {cfg_clk   south} {rst_n      south} {cfg_rst_n  south}
    {scan_*     south} {test_mode south} {axi_*      south} {desc_*     south}
    {out_*      south}
  }
}

set faults {}
set groups [dict create]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set expected ""
  foreach interface $interfaces {
    if {[string match [lindex $interface 0] $name]} {
      set expected [lindex $interface 1]
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend faults "$name has no pin shape"
    continue
  }
  set side [pin_side $bterm]
  if {$expected eq ""} {
    lappend faults "$name belongs to no interface"
  } elseif {$side ne $expected} {
    lappend faults "$name on the $side edge, not $expected"
  }
  lassign [box_of $bterm] x1 y1 x2 y2
  if {$level eq "gomphrena_rbf"} {
    if {[regexp {^smp(\d)_} $name -> part]} {
      set partition [lindex $partitions $part]
      if {$partition ne "" && ($x1 < [[$partition getBBox] xMin] || $x2 > [[$partition getBBox] xMax])} {
        lappend faults "$name is not above [$partition getName]"
      }
    }
    # The chains of u_part1 to u_part3 enter under their own partition
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain >= 2 && $chain <= 7} {
      set partition [lindex $partitions [expr {$chain / 2}]]
      if {$partition ne "" && ($x1 < [[$partition getBBox] xMin] || $x2 > [[$partition getBBox] xMax])} {
        lappend faults "$name is not under [$partition getName]"
      }
      continue
    }
    foreach {group patterns} {clocks {clk cfg_clk rst_n cfg_rst_n} test {scan_* test_mode}
                              axi {axi_*} descriptor {desc_*} output {out_*}} {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict lappend groups $group $x1 $x2
        }
      }
    }
  }
}

# Top: south edge groups from west to east, clocks in the south-west corner
if {$level eq "gomphrena_rbf"} {
  set previous ""
  foreach group {clocks test axi descriptor output} {
    if {![dict exists $groups $group]} {
      lappend faults "no $group pins"
      continue
    }
    set span [lsort -integer [dict get $groups $group]]
    if {$previous ne "" && [lindex $span 0] < [lindex $previous end]} {
      lappend faults "$group pins are not east of the previous group"
    }
    set previous $span
  }
  if {[dict exists $groups clocks] &&
      [lindex [lsort -integer [dict get $groups clocks]] end] > [$die xMin] + [$die dx] / 10} {
    lappend faults "clock pins reach beyond the west tenth of the south edge"
  }
}
verdict "pin sides by interface" "$pin_count signal pins" $faults

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc layer_name {level} {
  global tech
  set layer [$tech findRoutingLayer $level]
  return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}

set faults {}
set signal_top [layer_name [$block getMaxRoutingLayer]]
set clock_low [layer_name [$block getMinLayerForClock]]
set clock_high [layer_name [$block getMaxLayerForClock]]
set metal5_level [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $metal5_level || [$block getMaxRoutingLayer] < 1} {
  lappend faults "signals routed up to $signal_top"
}
if {$clock_low ne "Metal4" || $clock_high ne "Metal5"} {
  lappend faults "non-leaf clock nets on $clock_low to $clock_high"
}
# Supply pins reach the level's top supply layer and go no higher
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set supply_top [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set routing_level [$layer getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$routing_level > $supply_level} {
          lappend faults "supply pin [$bterm getName] on [$layer getName]"
        } elseif {$routing_level == $supply_level} {
          dict set supply_top [$bterm getName] 1
        }
      } elseif {$routing_level > $metal5_level} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach name {VDD VSS} {
  if {![dict exists $supply_top $name]} {
    lappend faults "no $name pin on $supply_layer"
  }
}
set grid_layers [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend faults "no $name net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {![dict exists $grid_layers $supply_layer]} {
  lappend faults "no grid on $supply_layer"
}
foreach name [dict keys $grid_layers] {
  if {[[$tech findLayer $name] getRoutingLevel] > $supply_level} {
    lappend faults "grid shapes on $name"
  }
}
set metal5_tracks ""
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "Metal5"} {
    set metal5_tracks [$grid getGridPatternY 0]
  }
}
if {$metal5_tracks eq ""} {
  lappend faults "no Metal5 tracks"
} else {
  lassign $metal5_tracks origin count step
  if {$step != [dbu 0.42] || $origin % [dbu 0.42]} {
    lappend faults "Metal5 tracks from [um $origin] um at [um $step] um miss the 0.42 um pattern"
  }
}
verdict "routing layers" "signals to $signal_top, clocks $clock_low-$clock_high" $faults

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock gate or port that a clock pin leads back to through buffers
# and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inputs [inputs_of [$driver getInst]]
    if {[llength $inputs] != 1} {
      return [[$driver getInst] getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Next element of a chain from a net: a scan flop's SCD, a lockup latch's
# D, a partition's scan input or a scan output port, through buffers
proc chain_next {net} {
  global lockup_latch
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[$master getName] eq $lockup_latch && $pin eq "D"} {
        return [list latch $inst]
      }
      if {[$master getName] eq "rbf_partition" && [string match scan_in* $pin]} {
        return [list partition $iterm]
      }
      if {![$master isBlock] && [llength [inputs_of $inst]] == 1} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

set faults {}
set chain_lines {}
set chains 0
set stitched [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set previous_root ""
  set pending_latch 0
  set last_flop ""
  set end ""
  for {set step 0} {$step < 200000} {incr step} {
    set next [chain_next $net]
    if {$next eq {}} {
      lappend faults "chain from $name ends without reaching a scan output"
      break
    }
    lassign $next kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "partition"} {
      set inst [$object getInst]
      set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[$inst findITerm $out_pin] getNet]
      set previous_root ""
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$out_pin is not connected"
        break
      }
      continue
    }
    if {$kind eq "latch"} {
      incr latches
      set pending_latch 1
      set net [output_net $object]
      continue
    }
    if {[dict exists $stitched [$object getName]]} {
      lappend faults "[$object getName] lies on two chains or in a loop"
      break
    }
    dict set stitched [$object getName] 1
    incr flops
    set root [clock_root [$object findITerm CLK]]
    if {$previous_root ne "" && $root ne $previous_root && !$pending_latch} {
      lappend faults "$name passes from $previous_root to $root at [$object getName] without a lockup latch"
    }
    set previous_root $root
    set pending_latch 0
    set last_flop [$object getName]
    set q [$object findITerm Q]
    set net [expr {$q eq "NULL" ? [output_net $object] : [$q getNet]}]
    if {$net eq "NULL"} {
      lappend faults "chain from $name stops at [$object getName]"
      break
    }
  }
  if {$end eq ""} {
    continue
  }
  incr chains
  foreach pair $scan_chains {
    if {[lindex $pair 0] eq $name && [lindex $pair 1] ne $end} {
      lappend faults "chain from $name ends at $end, not [lindex $pair 1]"
    }
  }
  foreach pattern $sync_first_stages {
    if {[string match $pattern $last_flop]} {
      lappend faults "chain from $name ends on the synchronizer stage $last_flop"
    }
  }
  lappend chain_lines [format "    %-12s to %-12s %6d flops %4d lockup latches" $name $end $flops $latches]
}

set unstitched 0
set free_spares 0
set stray_spares {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
    if {[is_free_spare_flop $inst]} {
      incr free_spares
    } else {
      incr unstitched
      if {[is_spare $inst]} {
        set clock [$inst findITerm CLK]
        set net [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "no net" : [[$clock getNet] getName]}]
        lappend stray_spares "spare flop [$inst getName] on no chain, clock on $net, not its island's driven tie net"
      }
    }
  }
}
if {$free_spares} {
  lappend chain_lines "    $free_spares free spare flops, on no chain by design"
}
if {$unstitched} {
  lappend faults "$unstitched scan flops on no chain"
}
set faults [concat $faults $stray_spares]
if {$chains != $chains_expected} {
  lappend faults "$chains chains, not $chains_expected"
}
verdict "scan chains (target $chains_expected)" "$chains chains" $faults
foreach line $chain_lines {
  note $line
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses} {
  note "FLOORPLAN FAIL ($misses targets missed)"
} else {
  note "FLOORPLAN PASS"
}
set file [env_or CHECK_REPORT {}]
if {$file ne ""} {
  set channel [open $file w]
  puts $channel [join $report \n]
  close $channel
}
exit [expr {$misses ? 1 : 0}]
