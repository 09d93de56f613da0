# =============================================================================
# setup.tcl  Libraries, level settings and database procedures
# =============================================================================

set level    $::env(LEVEL)
set build    $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner   $::env(CORNER)
set allow_missing [expr {$::env(ALLOW_MISSING) eq "1"}]

# A grade's level reads its own settings and scripts where it has them
set level_dirs [list flow/$level]
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set level_dirs [linsert $level_dirs 0 flow/${level}_$::env(GRADE)]
}

proc level_file {name} {
    foreach dir $::level_dirs {
        if {[file exists $dir/$name]} {
            return $dir/$name
        }
    }
    error "FLOW: no $name in $::level_dirs"
}

source [level_file settings.tcl]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
}

# Scripts owned by other areas of the flow run at global scope, where
# their own procs find their variables. A missing one stops the stage
# unless the run is a trial that allows it, and a trial may also leave out
# the scripts that SKIP_RULES names.
proc source_rules {file} {
    set name [file rootname [file tail $file]]
    if {$name in $::env(SKIP_RULES)} {
        puts "FLOW: $file left out of this trial run"
        return 0
    }
    if {[file exists $file]} {
        uplevel #0 [list source $file]
        return 1
    }
    if {$::allow_missing} {
        puts "FLOW: $file is missing, step skipped in this trial run"
        return 0
    }
    error "FLOW: $file is missing"
}

proc block {} {
    return [ord::get_db_block]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Supply nets
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$}       -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
    global_connect
}

# Gcell edges over capacity in a congestion report, by direction, and the
# tracks that they lack
proc overflow_figures {report} {
    set figures [dict create Horizontal 0 Vertical 0 tracks 0]
    if {![file exists $report]} {
        return $figures
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
            dict incr figures $direction
        } elseif {[regexp {congestion:(\d+)} $line -> tracks]} {
            dict incr figures tracks $tracks
        }
    }
    close $file
    return $figures
}
