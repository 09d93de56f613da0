# =============================================================================
# spares.tcl  Islands of spare cells after global placement
# =============================================================================

# Sourced by place.tcl where the settings give spare_reach. An island holds
# the masters of spare_island. Its inputs are tied through its own tie cells
# and its outputs are open. Gates and ties are dont_touch; the flops stay
# free, since a dont_touch flop stops the tree builder, and keep RESET_B on
# the tie-high, since the design resets through D. The detailed placement
# that follows legalizes the islands with the padding rule.
#
# Settings:
#   spare_reach     distance in microns from any placed cell of spare_area
#                   to the nearest island
#   spare_area      box in microns whose cells the islands serve
#   spare_keepouts  boxes in microns that hold no island
#   spare_extras    {pattern count} pairs: islands beside the centre of the
#                   cells whose names match, outside the keepouts
#   spare_bin       grid in microns of the cover (default 25)
#   spare_bin_least cells that make a bin of the grid a place of logic
#                   (default 3): a stray cell alone is not a logic region

# Island: instance suffix and master, in row order
set spare_island {
    ff0   sg13g2_sdfrbpq_1
    ff1   sg13g2_sdfrbpq_1
    nand0 sg13g2_nand2_1
    nand1 sg13g2_nand2_1
    nor   sg13g2_nor2_1
    inv0  sg13g2_inv_1
    inv1  sg13g2_inv_1
    mux   sg13g2_mux2_1
    xor   sg13g2_xor2_1
    xnor  sg13g2_xnor2_1
    aoi   sg13g2_a21oi_1
    oai   sg13g2_o21ai_1
    dly   sg13g2_dlygate4sd3_1
    buf   sg13g2_buf_8
    tiehi sg13g2_tiehi
    tielo sg13g2_tielo
}

# Inputs on the tie-high; every other input goes to the tie-low. Half of
# the gates' inputs are high, so each tie cell drives about as many pins.
set spare_high_pins {
    ff0/RESET_B ff1/RESET_B nand0/A nand0/B xor/A xor/B aoi/A1 aoi/A2 aoi/B1
    mux/A1 buf/A inv1/A
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
set spare_units  [[block] getDbUnitsPerMicron]
if {![info exists spare_bin]} {
    set spare_bin 25.0
}
if {![info exists spare_bin_least]} {
    set spare_bin_least 3
}
if {![info exists spare_keepouts]} {
    set spare_keepouts {}
}
if {![info exists spare_extras]} {
    set spare_extras {}
}

proc spare_in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc spare_kept_out {x y} {
    foreach box $::spare_keepouts {
        if {[spare_in_box $x $y $box]} {
            return 1
        }
    }
    return 0
}

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
        return 0
    }
    return 1
}

# Placed cells of the area, binned
array unset spare_count
set spare_cells 0
foreach inst [[block] getInsts] {
    if {![spare_is_logic $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_units}]
    if {![spare_in_box $x $y $spare_area]} {
        continue
    }
    set key "[expr {int($x / $spare_bin)}],[expr {int($y / $spare_bin)}]"
    if {[info exists spare_count($key)]} {
        incr spare_count($key)
    } else {
        set spare_count($key) 1
    }
    incr spare_cells
}

proc spare_centre {key} {
    lassign [split $key ,] i j
    list [expr {($i + 0.5) * $::spare_bin}] [expr {($j + 0.5) * $::spare_bin}]
}

# -----------------------------------------------------------------------------
# Island places
# -----------------------------------------------------------------------------
# The extras go first, beside the centre of their cells, then a greedy cover
# adds islands where they serve the most cells that are still out of reach.
set spare_places {}
foreach {pattern count} $spare_extras {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst [[block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr found
        }
    }
    if {!$found} {
        error "spares: no cell matches $pattern"
    }
    set cx [expr {$sum_x / $found / $spare_units}]
    set cy [expr {$sum_y / $found / $spare_units}]
    for {set k 0} {$k < $count} {incr k} {
        # At the centre, then alternately east and west, an island's width apart
        set step [expr {(($k + 1) / 2) * 45.0 * (($k % 2) ? 1 : -1)}]
        set x [expr {$cx + $step}]
        set y $cy
        while {[spare_kept_out $x $y]} {
            set x [expr {$x + ($step < 0 ? -10.0 : 10.0)}]
        }
        lappend spare_places [list $x $y "beside $pattern"]
    }
}

set spare_reach2 [expr {$spare_reach * $spare_reach}]
proc spare_covered_by {px py} {
    set keys {}
    foreach key [array names ::spare_count] {
        lassign [spare_centre $key] x y
        if {($x - $px) ** 2 + ($y - $py) ** 2 <= $::spare_reach2} {
            lappend keys $key
        }
    }
    return $keys
}

array unset spare_open
foreach key [array names spare_count] {
    if {$spare_count($key) >= $spare_bin_least} {
        set spare_open($key) $spare_count($key)
    }
}
foreach place $spare_places {
    lassign $place x y
    foreach key [spare_covered_by $x $y] {
        unset -nocomplain spare_open($key)
    }
}

# Candidates are the bins that hold cells and lie outside the keepouts
set spare_candidates {}
foreach key [array names spare_count] {
    lassign [spare_centre $key] x y
    if {![spare_kept_out $x $y]} {
        lappend spare_candidates [list $key [spare_covered_by $x $y]]
    }
}

while {[array size spare_open]} {
    set best_gain 0
    set best_key {}
    foreach candidate $spare_candidates {
        lassign $candidate key keys
        set gain 0
        foreach other $keys {
            if {[info exists spare_open($other)]} {
                incr gain $spare_open($other)
            }
        }
        if {$gain > $best_gain} {
            set best_gain $gain
            set best_key $key
            set best_keys $keys
        }
    }
    if {$best_key eq {}} {
        error "spares: [array size spare_open] bins of cells are out of reach of every candidate"
    }
    lassign [spare_centre $best_key] x y
    lappend spare_places [list $x $y "cover"]
    foreach other $best_keys {
        unset -nocomplain spare_open($other)
    }
}

# A greedy cover leaves islands that later ones made redundant. Each cover
# island whose bins the others all reach is dropped, the latest first.
proc spare_reaches {places key} {
    lassign [spare_centre $key] x y
    foreach place $places {
        lassign $place px py
        if {($x - $px) ** 2 + ($y - $py) ** 2 <= $::spare_reach2} {
            return 1
        }
    }
    return 0
}
set spare_needed {}
foreach key [array names spare_count] {
    if {$spare_count($key) >= $spare_bin_least && [spare_reaches $spare_places $key]} {
        lappend spare_needed $key
    }
}
for {set k [expr {[llength $spare_places] - 1}]} {$k >= 0} {incr k -1} {
    if {[lindex $spare_places $k 2] ne "cover"} {
        continue
    }
    set others [lreplace $spare_places $k $k]
    set redundant 1
    foreach key $spare_needed {
        if {![spare_reaches $others $key]} {
            set redundant 0
            break
        }
    }
    if {$redundant} {
        set spare_places $others
    }
}

# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------
proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

set spare_made 0
set spare_index 0
set spare_report {}
foreach place $spare_places {
    lassign $place px py why
    set prefix [format spare_%02d $spare_index]
    incr spare_index
    set hi_net [odb::dbNet_create [block] ${prefix}_hi]
    set lo_net [odb::dbNet_create [block] ${prefix}_lo]
    # Flops and ties in one row, gates in the row above, each centred on
    # the place; the legalization that follows moves them onto free sites.
    set insts {}
    foreach {suffix name} $spare_island {
        dict set insts $suffix [odb::dbInst_create [block] [spare_master $name] ${prefix}_$suffix]
        incr spare_made
    }
    set rows [list [list ff0 tiehi ff1 tielo] [list nand0 nand1 nor inv0 inv1 mux xor xnor aoi oai dly buf]]
    set row_y [expr {round($py * $spare_units)}]
    foreach members $rows {
        set width 0
        foreach suffix $members {
            incr width [[[dict get $insts $suffix] getMaster] getWidth]
        }
        set row_x [expr {round($px * $spare_units - $width / 2.0)}]
        foreach suffix $members {
            set inst [dict get $insts $suffix]
            $inst setLocation $row_x $row_y
            $inst setPlacementStatus PLACED
            incr row_x [[$inst getMaster] getWidth]
        }
        incr row_y [expr {round(3.78 * $spare_units)}]
    }
    [[dict get $insts tiehi] findITerm L_HI] connect $hi_net
    [[dict get $insts tielo] findITerm L_LO] connect $lo_net
    foreach {suffix name} $spare_island {
        if {$suffix in {tiehi tielo}} {
            continue
        }
        set inst [dict get $insts $suffix]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {"$suffix/[$mterm getName]" in $spare_high_pins} {
                $iterm connect $hi_net
            } else {
                $iterm connect $lo_net
            }
        }
        if {![string match ff* $suffix]} {
            $inst setDoNotTouch 1
        }
    }
    # The tie nets are dont_touch too, or the repair buffers their fanout.
    # The route stage frees them ahead of the detailed route, which leaves
    # a dont_touch net unrouted.
    foreach suffix {tiehi tielo} {
        [dict get $insts $suffix] setDoNotTouch 1
    }
    $hi_net setDoNotTouch 1
    $lo_net setDoNotTouch 1
    lappend spare_report [format "%-10s %9.1f %9.1f  %s" $prefix $px $py $why]
}

# Farthest placed cell of the area from its nearest island, by bin centres
set spare_farthest 0.0
set spare_stray 0
foreach key [array names spare_count] {
    lassign [spare_centre $key] x y
    set nearest 1e9
    foreach place $spare_places {
        lassign $place px py
        set d [expr {hypot($x - $px, $y - $py)}]
        if {$d < $nearest} {
            set nearest $d
        }
    }
    if {$nearest > $spare_reach} {
        incr spare_stray $spare_count($key)
    }
    if {$nearest > $spare_farthest} {
        set spare_farthest $nearest
    }
}

# The island's tie nets join the supplies' global connection like any cell
connect_supplies

set spare_share [expr {100.0 * $spare_made / ($spare_cells + $spare_made)}]
set spare_file [open $build/reports/spares_placed.txt w]
puts $spare_file "spares: [llength $spare_places] islands of [expr {[llength $spare_island] / 2}] cells, $spare_made cells, [format %.2f $spare_share]% of the area's $spare_cells placed cells and the spares"
puts $spare_file "spares: reach [format %.0f $spare_reach] um on a grid of [format %.0f $spare_bin] um, bins of $spare_bin_least cells or more"
puts $spare_file "spares: farthest bin centre [format %.0f $spare_farthest] um from an island; $spare_stray cells in bins beyond the reach"
puts $spare_file [join $spare_report \n]
close $spare_file
puts "spares: [llength $spare_places] islands, $spare_made cells, [format %.2f $spare_share]% of placed cells"
