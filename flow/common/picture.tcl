# =============================================================================
# picture.tcl  Layout pictures of a level from its DEF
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
  puts "picture: $message"
  exit 2
}

set level      [env_or LEVEL rbf_partition]
set view       [env_or PICTURE_VIEW level]
set def        [env_or PICTURE_DEF {}]
set image      [env_or PICTURE_FILE {}]
set resolution [env_or PICTURE_RESOLUTION 2.5]
set area       [env_or PICTURE_AREA {}]

if {$view ni {level partition strip}} {
  give_up "unknown view '$view'"
}
if {$image eq ""} {
  give_up "PICTURE_FILE not set"
}
foreach file [concat [env_or LEF_FILES {}] [list $def]] {
  if {$file eq "" || ![file readable $file]} {
    give_up "missing input '$file'"
  }
}
if {$area ne "" && [llength $area] != 4} {
  give_up "PICTURE_AREA '$area' is not x0 y0 x1 y1 in microns"
}

# A grade's level has settings of its own
proc settings_of {level} {
  set grade [env_or GRADE {}]
  if {$grade ne "" && [file exists flow/${level}_$grade/settings.tcl]} {
    return flow/${level}_$grade/settings.tcl
  }
  return flow/$level/settings.tcl
}

source [settings_of $level]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
file delete -force $image

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# -----------------------------------------------------------------------------
# Whole level
# -----------------------------------------------------------------------------
if {$view eq "level"} {
  save_image -resolution $resolution $image
  if {![file exists $image]} {
    give_up "no image written to $image"
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Clock trunk and macros
# -----------------------------------------------------------------------------
# Each held trunk buffer of the clock tree stage drives a net named after
# it, so the trunk is found by its net names.
set trunk_insts {}
set trunk_nets  {clk}
foreach inst [$block getInsts] {
  set net [$block findNet clk_[$inst getName]]
  set output [$inst findITerm X]
  if {$net ne "NULL" && $output ne "NULL" && [$output getNet] eq $net} {
    lappend trunk_insts [$inst getName]
    lappend trunk_nets [$net getName]
  }
}
if {![llength $trunk_insts]} {
  give_up "no clock trunk in $def"
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set macros [lsort -real -decreasing -index 2 $macros]
if {![llength $macros]} {
  give_up "no macro in $def"
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set die [$block getDieArea]

# -----------------------------------------------------------------------------
# Labels
# -----------------------------------------------------------------------------
# Each label is {x y text} in microns.
set labels {}
if {$view eq "partition"} {
  foreach macro $macros {
    lassign $macro name x1 y1 x2 y2
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
      set text "bank $bank"
    } elseif {[string match u_params/* $name]} {
      set text "parameter bank"
    } else {
      set text $name
    }
    lappend labels [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $text]
  }

  # A band is a gap of more than 20 um between two SRAMs, one for each
  # lane. Mirrored banks stand back to back with only their halos between.
  set lane 0
  for {set k 0} {$k < [llength $macros] - 1} {incr k} {
    lassign [lindex $macros $k] name x1 y1 x2 y2
    set below_top [lindex $macros [expr {$k + 1}] 4]
    if {$y1 - $below_top > 20} {
      lappend labels [list [expr {$x1 + 0.25 * ($x2 - $x1)}] [expr {($y1 + $below_top) / 2}] "band of lane $lane"]
      incr lane
    }
  }

  set column_west [expr {[tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]] + [lindex $bank_halo 2]}]
  set column_middle [expr {($column_west + [lindex $core_box 2]) / 2}]
  lappend labels [list $column_middle [expr {[lindex $core_box 3] - 60}] "east column"]

  set root [[$block findInst [lindex $trunk_insts 0]] getBBox]
  lappend labels [list [expr {[microns [$root xMax]] + 110}] [expr {[lindex $core_box 3] / 2}] "clock trunk"]

  if {$area eq ""} {
    set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  }
} else {
  # The default crop is 800 um of the strip around the die's centre, with
  # the lowest 70 um of the partitions above it.
  set die_middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
  set strip_top [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 2}]]
  if {$area eq ""} {
    set area [list [expr {$die_middle - 400}] [microns [$die yMin]] [expr {$die_middle + 400}] \
      [expr {$strip_top + 70}]]
  }
  lassign $area x0 y0 x1 y1
  foreach macro $macros {
    lassign $macro name mx1 my1 mx2 my2
    set west [expr {max($mx1, $x0)}]
    set east [expr {min($mx2, $x1)}]
    if {$east - $west > 100} {
      lappend labels [list [expr {($west + $east) / 2}] [expr {($my1 + $y1) / 2}] $name]
    }
  }
}
lassign $area x0 y0 x1 y1
if {$view eq "partition"} {
  set ruler_length 200
  set ruler_y [expr {$y0 + 0.02 * ($y1 - $y0) + 4}]
} else {
  set ruler_length 100
  set ruler_y [expr {$strip_top + 10}]
}

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
# Display controls exist only while the GUI runs, so the drawing is a
# script that the GUI runs before it closes again. Colours are RRGGBBAA.
# The supplies and fill are hidden, the trunk is in the green highlight
# group and the macros in the yellow one. At the partition's scale the
# signal wires are one dim grey and the cells are left out. In the strip
# the wires are a faint white over the cells' Metal1.
proc draw {} {
  global view trunk_insts trunk_nets macros labels area resolution image ruler_length ruler_y
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/Macro" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  if {$view eq "partition"} {
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/*" color "#3a3a3aff"
  } else {
    gui::set_display_controls "Layers/*" color "#ffffff18"
    gui::set_display_controls "Layers/Metal1" color "#3050d0ff"
  }

  foreach net $trunk_nets {
    gui::highlight_net $net 0
  }
  foreach inst $trunk_insts {
    gui::highlight_inst $inst 0
  }
  foreach macro $macros {
    gui::highlight_inst [lindex $macro 0] 1
  }

  # Spare cells: free ones in one group, ones that a metal change joined to
  # the design's nets in another
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> island]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]]} {
        set used 1
      }
    }
    gui::highlight_inst [$inst getName] [expr {$used ? 5 : 2}]
  }

  foreach label $labels {
    lassign $label x y text
    add_label -position [list $x $y] -color white -size 16 $text
  }
  lassign $area x0 y0 x1 y1
  gui::add_ruler [expr {$x0 + 10}] $ruler_y [expr {$x0 + 10 + $ruler_length}] $ruler_y

  save_image -area $area -resolution $resolution $image
}

gui::show draw false
if {![file exists $image]} {
  give_up "no image written to $image"
}
