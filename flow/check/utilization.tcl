# =============================================================================
# utilization.tcl  Final utilization of a level against its start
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

proc give_up {message} {
  puts "utilization: $message"
  exit 2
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

set database [env_or UTIL_DB {}]
if {$database eq "" || ![file readable $database]} {
  give_up "missing database '$database'"
}
if {[catch {
  if {[file extension $database] eq ".def"} {
    foreach lef [env_or UTIL_LEFS {}] {
      read_lef $lef
    }
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  give_up "$database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $database"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
  give_up "no core area"
}

proc area_um2 {x1 y1 x2 y2} {
  global dbu
  return [expr {double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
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

# -----------------------------------------------------------------------------
# Free area
# -----------------------------------------------------------------------------
# Partition: the core less each SRAM with its halo. Top: the rows of the
# south strip, which leaves out the channels, the margins and the north
# rows under the sample pins.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  give_up "no macro in $database"
}

if {$level eq "rbf_partition"} {
  lassign $bank_halo halo_west halo_south halo_east halo_north
  set blocked 0.0
  foreach sram $macros {
    lassign [box_of $sram] x1 y1 x2 y2
    set x1 [expr {max($x1 - round($halo_west * $dbu), [$core xMin])}]
    set y1 [expr {max($y1 - round($halo_south * $dbu), [$core yMin])}]
    set x2 [expr {min($x2 + round($halo_east * $dbu), [$core xMax])}]
    set y2 [expr {min($y2 + round($halo_north * $dbu), [$core yMax])}]
    set blocked [expr {$blocked + [area_um2 $x1 $y1 $x2 $y2]}]
  }
  set free [expr {[area_um2 [$core xMin] [$core yMin] [$core xMax] [$core yMax]] - $blocked}]
  set counted_top [$core yMax]
  set free_name "core less the SRAMs and their halos"
} else {
  set counted_top [$core yMax]
  foreach part $macros {
    set counted_top [expr {min($counted_top, [[$part getBBox] yMin])}]
  }
  set free 0.0
  set strip_rows 0
  foreach row [$block getRows] {
    lassign [box_of $row] x1 y1 x2 y2
    if {$y2 <= $counted_top} {
      set free [expr {$free + [area_um2 $x1 $y1 $x2 $y2]}]
      incr strip_rows
    }
  }
  set free_name "south strip, $strip_rows rows"
}
if {$free <= 0} {
  give_up "no free area to measure against"
}

# -----------------------------------------------------------------------------
# Cell area
# -----------------------------------------------------------------------------
set counted 0.0
set outside 0.0
set filler 0.0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x1 y1 x2 y2
  set area [area_um2 $x1 $y1 $x2 $y2]
  if {![is_logic_cell $inst]} {
    set filler [expr {$filler + $area}]
  } elseif {($y1 + $y2) / 2 < $counted_top} {
    set counted [expr {$counted + $area}]
    incr cells
  } else {
    set outside [expr {$outside + $area}]
  }
}
if {$cells == 0} {
  give_up "no standard cell counted"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# The starting figure is a target of the floorplan only. The final figure
# is reported against it and passes whatever it is.
set target [expr {100.0 * $utilization}]
set measured [expr {100.0 * $counted / $free}]
set lines {}
lappend lines "Utilization of $level from [file tail $database]"
lappend lines "Free area is the $free_name."
lappend lines ""
lappend lines [format "%-30s %14s" Item Figure]
lappend lines [format "%-30s %14d"        "cells counted" $cells]
lappend lines [format "%-30s %14.0f um2"  "cell area" $counted]
lappend lines [format "%-30s %14.0f um2"  "free area" $free]
lappend lines [format "%-30s %14.0f um2"  "fill, decap and taps" $filler]
if {$level ne "rbf_partition"} {
  lappend lines [format "%-30s %14.0f um2"  "cells above the strip" $outside]
}
lappend lines [format "%-30s %14.1f %%"   "starting target" $target]
lappend lines [format "%-30s %14.1f %%"   "final utilization" $measured]
lappend lines [format "%-30s %+14.1f points" "final less target" [expr {$measured - $target}]]
lappend lines "UTILIZATION MEASURED"
puts [join $lines \n]

set output [env_or UTIL_REPORT {}]
if {$output ne ""} {
  set channel [open $output w]
  puts $channel [join $lines \n]
  close $channel
}
exit 0
