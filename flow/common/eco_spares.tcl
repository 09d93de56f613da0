# =============================================================================
# eco_spares.tcl  Metal-only change: spare cells rewired on the routed top
# =============================================================================

source flow/common/setup.tcl

read_db $::env(ECO_START)
set reports $build/reports

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------
# Every edit moves one pin to a net. A net that loses a pin loses its wiring
# too, because the old wire still reaches the pin; a net that only gains
# pins keeps its wiring, and the held-layer route adds a branch.
set start_cells [llength [[block] getInsts]]
array set places {}
foreach inst [[block] getInsts] {
    set places([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

array set losing {}
array set gaining {}
array set created {}

proc eco_find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        set ::created($name) 1
    }
    return $net
}

proc eco_pin {inst_name pin_name net_name} {
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin_name"
    }
    set net [eco_find_net $net_name]
    set old [$iterm getNet]
    # dont_touch guards the spares against the flow's repair, not against
    # this change: it is lifted for the edit and set again afterwards
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::untouched $object
        }
    }
    if {$old ne "NULL" && [$old getName] eq $net_name} {
        return
    }
    if {$old ne "NULL"} {
        set ::losing([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect $net
    set ::gaining($net_name) 1
    lappend ::edited "$inst_name/$pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

set edited {}
set untouched {}
source $::env(ECO_EDITS)
foreach object $untouched {
    $object setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Base layers unchanged
# -----------------------------------------------------------------------------
if {[llength [[block] getInsts]] != $start_cells} {
    error "ECO: the cell count moved from $start_cells to [llength [[block] getInsts]]"
}
foreach inst [[block] getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {$now ne $places([$inst getName])} {
        error "ECO: [$inst getName] moved or changed"
    }
}

# -----------------------------------------------------------------------------
# Net classes for the held-layer route
# -----------------------------------------------------------------------------
set reroute {}
set branch {}
foreach name [array names losing] {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend reroute $name
}
foreach name [array names gaining] {
    if {[info exists losing($name)]} {
        continue
    }
    if {[info exists created($name)]} {
        lappend reroute $name
    } else {
        lappend branch $name
    }
}

# Metal fill below the held layers goes, so that the change's wires find
# their tracks; the finish stage fills those layers again
set held_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set removed 0
foreach fill [[block] getFills] {
    if {[[$fill getTechLayer] getRoutingLevel] < $held_level} {
        odb::dbFill_destroy $fill
        incr removed
    }
}

# Block properties that later stages read travel beside the DEF
set out [open $reports/7_eco_properties.tcl w]
foreach name {flow_free_area} {
    set property [odb::dbDoubleProperty_find [block] $name]
    if {$property ne "NULL"} {
        puts $out "odb::dbDoubleProperty_create \[block\] $name [$property getValue]"
    }
}
close $out

write_def $build/7_eco_patched.def
set out [open $reports/7_eco_nets.txt w]
foreach name [lsort $reroute] {
    puts $out [list reroute $name]
}
foreach name [lsort $branch] {
    puts $out [list branch $name]
}
close $out
set out [open $reports/7_eco_edits.txt w]
puts $out "ECO: [llength $edited] pins moved, [llength $reroute] nets routed anew, [llength $branch] nets gain a branch, $removed fill shapes below Metal5 removed"
puts $out [join $edited \n]
close $out
puts "ECO: [llength $edited] pins moved, [llength $reroute] nets routed anew, [llength $branch] nets gain a branch"
