# =============================================================================
# flat_timing.tcl  Flat timing and clock tree across both levels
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
  puts "flat_timing: $message"
  exit 2
}

set mode      [env_or FLAT_MODE func]
set corner    [env_or FLAT_CORNER slow]
set libs      [env_or FLAT_LIBS {}]
set sdc       [env_or FLAT_SDC constraints/gomphrena_rbf_${mode}.sdc]
set top_v     [env_or FLAT_TOP_NETLIST {}]
set part_v    [env_or FLAT_PARTITION_NETLIST {}]
set top_spef  [env_or FLAT_TOP_SPEF {}]
set part_spef [env_or FLAT_PARTITION_SPEF {}]
set output    [env_or FLAT_REPORT {}]

if {![llength $libs]} {
  give_up "FLAT_LIBS names no Liberty file"
}
foreach file [concat $libs [list $sdc $top_v $part_v $top_spef $part_spef]] {
  if {$file eq "" || ![file readable $file]} {
    give_up "missing input '$file'"
  }
}

# A grade's level has settings of its own
proc settings_of {level} {
  set grade [env_or GRADE {}]
  if {$grade ne "" && [file exists flow/${level}_$grade/settings.tcl]} {
    return flow/${level}_$grade/settings.tcl
  }
  return flow/$level/settings.tcl
}

source [settings_of gomphrena_rbf]

# Limits of the core clock tree
set insertion_limit 5.1
set skew_limit      0.7

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The partition's Liberty view must stay out of the session, or the top
# would link to it instead of the partition's netlist.
if {[catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $top_v
  read_verilog $part_v
  link_design gomphrena_rbf
} message]} {
  give_up "design not linked: $message"
}

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  give_up "[llength $partitions] instances of $partition, not 4"
}

# A stub of the partition in the top's netlist would leave it empty.
foreach instance $partitions {
  if {![llength [get_cells -quiet $instance/*]]} {
    give_up "$instance holds no cells"
  }
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------
# The SDC places its port budgets at the mean clock arrival, which needs
# the wires, and its set_load is only timed right once the parasitics are
# read again. The SPEF files are therefore read before and after it.
proc read_parasitics {} {
  global top_spef part_spef partitions
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path $instance $part_spef
  }
}

set clock_tree_built 1
if {[catch {
  read_parasitics
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics
} message]} {
  give_up "parasitics or constraints not read: $message"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report {}
set misses 0

proc note {line} {
  global report
  puts $line
  lappend report $line
}

proc verdict {name figure limit pass} {
  global misses
  note [format "%-30s %-16s %-14s %s" $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr misses
  }
}

note "Flat timing of gomphrena_rbf, mode $mode, corner $corner"
note ""
note [format "%-30s %-16s %-14s %s" Figure Measured Limit Result]

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------
# Drivers with no load (the unused SRAM read port, spare tie cells, the
# input ports of unread AXI bits) carry no wire and are left out. Any other
# unannotated driver means that a SPEF did not match its netlist.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || $name eq "Found"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    give_up "unparsed annotation line '$line'"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend unannotated $name
  }
}
verdict "unannotated loaded drivers" [llength $unannotated] "0" [expr {![llength $unannotated]}]
foreach name [lrange $unannotated 0 9] {
  note "    $name"
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || $value > 1e6} {
    give_up "no constrained path found"
  }
}
verdict "setup WNS" [format "%.3f ns" $setup_wns] ">= 0" [expr {$setup_wns >= 0}]
verdict "setup TNS" [format "%.3f ns" $setup_tns] "0"    [expr {$setup_tns >= 0}]
verdict "hold WNS"  [format "%.3f ns" $hold_wns]  ">= 0" [expr {$hold_wns >= 0}]
verdict "hold TNS"  [format "%.3f ns" $hold_tns]  "0"    [expr {$hold_tns >= 0}]

set paths [expr {$output eq "" ? "" : [file rootname $output]}]
if {$paths ne ""} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > ${paths}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > ${paths}_hold.rpt
}

# Ten worst hold endpoints
# Each path group gives its ten worst endpoints, so the ten worst of the
# block are among them.
set hold_ends [lrange [find_timing_paths -path_delay min -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack] 0 9]
set hold_rows {}
foreach end $hold_ends {
  set clock [get_property $end endpoint_clock]
  lappend hold_rows [list [format "%.4f" [get_property $end slack]] [$end check_role] \
    [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
}
if {![llength $hold_rows]} {
  give_up "no hold path found"
}

# -----------------------------------------------------------------------------
# Core clock tree
# -----------------------------------------------------------------------------
# Measured in functional mode only, because the shift mode runs the same
# tree with the gates open. The insertion delay is the latest late arrival
# of the rising edge. Skew is taken between arrivals midway between early
# and late, so that the OCV derates do not count as skew between leaves.
# The leaves are every flop and SRAM clock pin that clk reaches, in the
# partitions and the top alike. Latches (the scan lockup latches) and the
# cfg_clk flops stay out. A flop on the falling edge of clk or one that
# both clocks reach would leave the set unclear, and fails the check.
if {$mode eq "func"} {
  set sinks [all_registers -rise_clock clk -edge_triggered -clock_pins]
  set falling [all_registers -fall_clock clk -edge_triggered -clock_pins]
  set config_flops [all_registers -clock cfg_clk -edge_triggered -clock_pins]
  set latches [all_registers -level_sensitive -clock_pins]
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set sram_pins 0
  set both_clocks {}
  foreach pin $sinks {
    if {"cfg_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend both_clocks [get_full_name $pin]
    }
  }
  set groups [dict create]
  set unclocked {}
  set latest {}
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] ||
        abs($late) > 1e6 || abs($early) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    lappend latest $late
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr sram_pins
    }
    set group top
    foreach instance $partitions {
      if {[string first $instance/ [get_full_name $pin]] == 0} {
        set group $instance
      }
    }
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
  }
  if {![dict exists $groups all]} {
    give_up "no clock arrival at any core register"
  }
  set all [dict get $groups all]
  set latest [tcl::mathfunc::max {*}$latest]
  set earliest [tcl::mathfunc::min {*}$all]
  set spread [expr {[tcl::mathfunc::max {*}$all] - $earliest}]

  # Each SRAM has two ports, and the clock must reach the clock pin of each
  verdict "SRAM clock pins" $sram_pins "[expr {2 * [llength $sram_cells]}] of [llength $sram_cells] SRAMs" \
    [expr {[llength $sram_cells] > 0 && $sram_pins == 2 * [llength $sram_cells]}]
  verdict "leaves also on cfg_clk" [llength $both_clocks] "0" [expr {![llength $both_clocks]}]
  verdict "flops on the falling edge" [llength $falling] "0" [expr {![llength $falling]}]
  verdict "clock pins without arrival" [llength $unclocked] "0" [expr {![llength $unclocked]}]
  foreach name [lrange $unclocked 0 9] {
    note "    $name"
  }
  verdict "clock insertion delay" [format "%.3f ns" $latest] "<= $insertion_limit ns" \
    [expr {$latest <= $insertion_limit}]
  verdict "clock skew" [format "%.3f ns" $spread] "<= $skew_limit ns" [expr {$spread <= $skew_limit}]
  note [format "    %d clock pins, %d of them on SRAMs, %d cfg_clk flops and %d latches left out" \
    [llength $all] $sram_pins [llength $config_flops] [llength $latches]]
  foreach group [concat top $partitions] {
    if {[dict exists $groups $group]} {
      set times [dict get $groups $group]
      note [format "    %-10s %6d pins  %.3f to %.3f ns" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }

  # Slew on the tree, for the record beside the sign-off's clock slew bar,
  # which is read at the typical corner
  set pin_slew 0.0
  foreach pin $sinks {
    set pin_slew [expr {max($pin_slew, [get_property $pin slew_max])}]
  }
  set tree_slew 0.0
  set tree_pins [get_pins -hierarchical * -filter "is_clock == 1"]
  foreach pin $tree_pins {
    set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
  }
  note [format "    clock slew at %s: %.3f ns at register clock pins, %.3f ns over %d pins of the tree" \
    $corner $pin_slew $tree_slew [llength $tree_pins]]
}

# -----------------------------------------------------------------------------
# Worst hold endpoints
# -----------------------------------------------------------------------------
note ""
note "Ten worst hold endpoints"
note [format "    %-10s %-12s %-8s %s" "Slack ns" Check Clock "Endpoint <- startpoint"]
foreach row $hold_rows {
  lassign $row slack role clock endpoint startpoint
  note [format "    %-10s %-12s %-8s %s <- %s" $slack $role $clock $endpoint $startpoint]
}
if {$paths ne ""} {
  set channel [open ${paths}_hold.tsv w]
  foreach row $hold_rows {
    puts $channel [join $row \t]
  }
  close $channel
}
note ""

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$misses} {
  note "FLAT TIMING FAIL ($misses [expr {$misses == 1 ? "figure" : "figures"}] out of limit)"
} else {
  note "FLAT TIMING PASS"
}
if {$output ne ""} {
  set channel [open $output w]
  puts $channel [join $report \n]
  close $channel
}
exit [expr {$misses ? 1 : 0}]
