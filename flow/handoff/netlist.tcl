# =============================================================================
# netlist.tcl  Netlists and parasitics of one level
# =============================================================================

source flow/common/setup.tcl

load_stage 8_final

set out  $::env(HANDOFF_DIR)
set tech [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# Cells without a signal pin (the fill) stay out of both netlists.
set masters [dict create]
foreach inst [[block] getInsts] {
    dict set masters [$inst getMaster] 1
}
set physical {}
foreach master [dict keys $masters] {
    set signals 0
    foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "HANDOFF: left out of the netlists: [lsort $physical]"

write_verilog -remove_cells $physical $out/netlist/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/netlist/$level.pg.v

# -----------------------------------------------------------------------------
# Via resistance
# -----------------------------------------------------------------------------
# The extraction rules hold no via resistance, so each cut layer's comes
# from the database, where the platform's set_layer_rc left a tenth of the
# kit's figure. Every cut layer takes the technology LEF's figure again, as
# the sign-off timing does.
set lef [open [lindex $::env(LEF_FILES) 0]]
set name ""
set cuts 0
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut 0
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $name] setResistance $ohms
        puts "HANDOFF: $name $ohms ohm a cut"
        incr cuts
    } elseif {[regexp {^END\s} $line]} {
        set name ""
    }
}
close $lef
if {$cuts == 0} {
    error "HANDOFF: no cut resistance in [lindex $::env(LEF_FILES) 0]"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit gives one set of extraction rules, the nominal one. The slow and
# fast files scale every capacitance, couplings included, by 1.12 and 0.88,
# the spread of the kit's other rule sets, as the sign-off timing does, and
# keep the nominal resistance.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -pairs
write_spef $out/spef/$level.nominal

set spef [open $out/spef/$level.nominal]
set text [read $spef]
close $spef
file delete $out/spef/$level.nominal

# The names hold the slashes of the flattened hierarchy. With slash as the
# divider a reader would look for a module there, so the divider becomes
# the bar, as in the sign-off command's files.
if {[regsub {\n\*DIVIDER /\n} $text "\n*DIVIDER |\n" text] != 1} {
    error "HANDOFF: no divider line in the extracted parasitics"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    if {[regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1} {
        error "HANDOFF: no capacitance unit in the extracted parasitics"
    }
    set spef [open $out/spef/${level}_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
}

# The typical file read back against the netlist
source flow/handoff/annotation.tcl
check_annotation $out/spef/${level}_typ.spef
