# =============================================================================
# eco_cones.tcl  Fan-in cones of changed registers from a netlist
# =============================================================================

source flow/common/setup.tcl
source $::env(ECO_SETTINGS)

read_verilog $build/1_synth.v
link_design $level

# Nets of the routed start that carry a name from the RTL. A cone ends at
# such a net, because the start computes the same signal there already.
set start_nets [dict create]
set file [open $::env(ECO_START_NETLIST)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_]\S*)\s*;} $line -> name]} {
        dict set start_nets [string trimleft $name \\] 1
    }
}
close $file

# Nets of the new synthesis that read the same registers and ports as a
# start net and carry its value on random values of them. A cone ends at
# such a net too and takes the start's net, so that logic which the change
# leaves alone, such as the last quotient bit's compare under the gain
# select, keeps the start's placed and repaired cells instead of a new draw
# of the synthesis. Equal values are no proof: the sign-off's equivalence
# check proves the result.
set flat $build/reports/eco_new_flat.v
write_verilog $flat
set taps_file $build/reports/eco_taps.txt
exec python3 flow/eco/cone_taps.py --start $::env(ECO_START_NETLIST) --new $flat --top $level \
    --liberty [lindex $::env(LIB_FILES) 0] --out $taps_file >@ stdout
set taps [dict create]
set file [open $taps_file]
foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
        dict set taps {*}$line
    }
}
close $file
file delete $flat

# A register, latch, clock gate or hardened block ends a cone
proc sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

# -----------------------------------------------------------------------------
# Roots
# -----------------------------------------------------------------------------
set roots {}
# The names are matched without the escapes of their brackets
foreach inst [[block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $eco_registers {
        if {[string match $pattern $name]} {
            lappend roots $inst
            break
        }
    }
}
if {![llength $roots]} {
    error "FLOW: no register matches the ECO's list"
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------
# Each cell and net of the cones once, walked from the roots' data and
# reset pins back to registers and ports
set cells [dict create]
set leaves [dict create]
set queue {}
set root_lines {}

proc net_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return {}
}

foreach inst $roots {
    set pins {}
    set clock {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend pins $pin [$net getName]
            continue
        }
        if {$pin eq "CLK"} {
            set source [net_source $net]
            if {[lindex $source 0] eq "port"} {
                set clock [list port [lindex $source 1]]
            } else {
                set clock [list pin [[lindex $source 1] getName] [lindex $source 2]]
            }
            continue
        }
        lappend pins $pin [$net getName]
        lappend queue $net
    }
    lappend root_lines [list [$inst getName] [[$inst getMaster] getName] $pins $clock]
}

set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set source [net_source $net]
    if {![llength $source]} {
        error "FLOW: net [$net getName] has no driver"
    }
    if {[lindex $source 0] eq "port"} {
        dict set leaves [$net getName] [list port [lindex $source 1]]
        continue
    }
    lassign $source - driver pin
    set name [$net getName]
    if {![regexp {(^|/)_\d+_$} $name] && [dict exists $start_nets $name]} {
        dict set leaves $name [list net $name]
        continue
    }
    if {[dict exists $taps $name]} {
        dict set leaves $name [list net [dict get $taps $name]]
        continue
    }
    if {[sequential $driver]} {
        dict set leaves [$net getName] [list pin [$driver getName] $pin]
        continue
    }
    set pins {}
    foreach iterm [$driver getITerms] {
        set next [$iterm getNet]
        if {$next eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lappend pins [[$iterm getMTerm] getName] [$next getName]
        if {[$iterm isInputSignal]} {
            lappend queue $next
        }
    }
    dict set cells [$driver getName] [list [[$driver getMaster] getName] $pins]
}

# -----------------------------------------------------------------------------
# Cone file
# -----------------------------------------------------------------------------
set file [open $build/reports/eco_cones.tcl w]
puts $file "# Written by flow/common/eco_cones.tcl from $build/1_synth.v"
puts $file "set eco_roots {"
foreach line $root_lines {
    puts $file "    [list $line]"
}
puts $file "}"
puts $file "set eco_cells {"
dict for {name line} $cells {
    puts $file "    [list [concat [list $name] $line]]"
}
puts $file "}"
puts $file "set eco_leaves {"
dict for {name line} $leaves {
    puts $file "    [list [concat [list $name] $line]]"
}
puts $file "}"
close $file
set tapped [llength [lmap {name leaf} $leaves {expr {[lindex $leaf 0] eq "net" && [dict exists $taps $name] ? $name : [continue]}}]]
puts "FLOW: [llength $roots] registers, [dict size $cells] cells, [dict size $leaves] leaf nets, $tapped of them start nets by value"
