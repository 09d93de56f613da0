# =============================================================================
# spare_map.tcl  Spare cells of a level, used and free
# =============================================================================

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# A spare is used once any pin reaches a net other than its own island's
# tie nets. A tie cell is a cell without inputs whose output drives one of
# those nets.
set faults  {}
set rows    {}
set islands [dict create]
set types   [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_[A-Za-z0-9]+$} [$inst getName] -> island]} {
        continue
    }
    set ties [list ${island}_hi ${island}_lo]
    set used 0
    set inputs 0
    set driven {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
            if {$name eq ""} {
                lappend faults "[$inst getName]: input [$mterm getName] is open"
            } elseif {$name ni $ties} {
                set used 1
            }
        } elseif {$name in $ties} {
            lappend driven $name
        } elseif {$name ne ""} {
            set used 1
        }
    }

    set state [expr {$used ? "used" : "free"}]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend rows [list [$inst getName] $master [um $x] [um $y] [$inst getOrient] $island $state]

    set box [$inst getBBox]
    dict update islands $island entry {
        dict incr entry cells
        dict incr entry $state
        dict lappend entry xs [$box xMin] [$box xMax]
        dict lappend entry ys [$box yMin] [$box yMax]
        if {$inputs == 0} {
            dict lappend entry ties {*}$driven
        }
    }
    if {$inputs > 0 && [llength $driven]} {
        lappend faults "[$inst getName]: output on the tie net [lindex $driven 0]"
    }
    dict update types $master entry {
        dict incr entry cells
        dict incr entry $state
    }
}

if {[llength $rows] == 0} {
    lappend faults "no spare cell in $::env(SPARE_DB)"
}

dict for {island entry} $islands {
    set ties [expr {[dict exists $entry ties] ? [dict get $entry ties] : {}}]
    foreach name [list ${island}_hi ${island}_lo] {
        set drivers [llength [lsearch -all -exact $ties $name]]
        if {$drivers != 1} {
            lappend faults "$island: $drivers tie cells drive $name"
        }
    }
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------
set file [open $::env(SPARE_CSV) w]
puts $file "instance,cell,x_um,y_um,orientation,island,state"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join $row ,]
}
close $file

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
proc count {entry key} {
    expr {[dict exists $entry $key] ? [dict get $entry $key] : 0}
}

set used_total 0
foreach row $rows {
    incr used_total [expr {[lindex $row 6] eq "used"}]
}

set lines {}
lappend lines "Spare cells of $::env(SPARE_DB)"
lappend lines "[dict size $islands] islands, [llength $rows] cells, $used_total used,\
    [expr {[llength $rows] - $used_total}] free"
lappend lines ""
lappend lines [format "%-10s %6s %6s %6s %14s %14s" Island Cells Used Free "Centre x (um)" "Centre y (um)"]
foreach island [lsort -dictionary [dict keys $islands]] {
    set entry [dict get $islands $island]
    set xs [lsort -integer [dict get $entry xs]]
    set ys [lsort -integer [dict get $entry ys]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    lappend lines [format "%-10s %6d %6d %6d %14s %14s" $island [count $entry cells] \
        [count $entry used] [count $entry free] [um $x] [um $y]]
}
lappend lines ""
lappend lines [format "%-24s %6s %6s %6s" Cell Cells Used Free]
foreach master [lsort [dict keys $types]] {
    set entry [dict get $types $master]
    lappend lines [format "%-24s %6d %6d %6d" $master [count $entry cells] \
        [count $entry used] [count $entry free]]
}
lappend lines ""
if {[llength $faults]} {
    lappend lines "SPARE MAP FAIL  [llength $faults] faults"
    foreach fault $faults {
        lappend lines "  $fault"
    }
} else {
    lappend lines "SPARE MAP PASS"
}

set file [open $::env(SPARE_SUMMARY) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $faults]} {
    exit 1
}
