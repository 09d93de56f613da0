# =============================================================================
# floorplan_procs.tcl  Area, macro and pin procedures for both levels
# =============================================================================

set row_height 3.78
set site_width 0.48

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Names are matched as read without escapes
proc matches_any {patterns name} {
    set path [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $path]} {
            return 1
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Cell area after scan insertion
# -----------------------------------------------------------------------------
# The floorplan comes before the scan swap, so each plain flop counts with
# the area of its scan twin.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^sg13g2_df} $name sg13g2_sdf twin]} {
        return ""
    }
    return [[ord::get_db] findMaster $twin]
}

proc scan_cell_area {{patterns *}} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![matches_any $patterns [$inst getName]]} {
            continue
        }
        set twin [scan_twin $master]
        if {$twin ne ""} {
            set master $twin
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
proc macros_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Orientation that faces the signal pins south
proc south_facing {master} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$sum / $count < [$master getHeight] / 2.0} {
        return R0
    }
    return MX
}

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Hard blockage, clipped to the die
proc keep_out {x0 y0 x1 y1} {
    set die [[block] getDieArea]
    set x0 [expr {max($x0, [microns [$die xMin]])}]
    set y0 [expr {max($y0, [microns [$die yMin]])}]
    set x1 [expr {min($x1, [microns [$die xMax]])}]
    set y1 [expr {min($y1, [microns [$die yMax]])}]
    if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Bus bits in index order
proc port_bits {name} {
    set bits {}
    foreach bterm [[block] getBTerms] {
        set bterm_name [$bterm getName]
        if {$bterm_name eq $name} {
            return [list $name]
        }
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
            lappend bits [list $index $bterm_name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports {names} {
    set found {}
    foreach name $names {
        set bits [port_bits $name]
        if {![llength $bits]} {
            error "FLOW: no port $name"
        }
        lappend found {*}$bits
    }
    return $found
}

# Even spread, west to east, on tracks
proc spread_pins {pins edge layer x_from x_to} {
    set die [[block] getDieArea]
    set y [microns [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]]
    set count [llength $pins]
    set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0.0}]
    set x $x_from
    foreach pin $pins {
        set track [expr {round($x / $::site_width) * $::site_width}]
        place_pin -pin_name $pin -layer $layer -location [list $track $y] \
            -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# -----------------------------------------------------------------------------
# Unit regions
# -----------------------------------------------------------------------------
# Cells whose instance path, read without escapes, starts with one of the
# units and then a hierarchy separator are held inside the boxes (microns).
# The placer keeps every other cell out of them.
proc unit_region {name boxes units} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [[block] getInsts] {
        set path [string map {\\ {}} [$inst getName]]
        foreach unit $units {
            if {[string first $unit/ $path] == 0 || [string first $unit. $path] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "FLOW: no cell for region $name ($units)"
    }
    return $count
}

# Patterns for every cell of a unit, brackets taken as they stand
proc unit_patterns {unit} {
    set literal [string map {[ \\[ ] \\] * \\* ? \\?} $unit]
    return [list $literal/* $literal.*]
}
