# =============================================================================
# annotation.tcl  Loaded nets left without parasitics
# =============================================================================

# Reads a SPEF of the loaded level and stops the session when a driver whose
# net has a load or a port got no parasitics from it. A driver of a net
# without loads, such as an unused SRAM or partition output or a spare tie
# cell, is allowed.
proc check_annotation {spef} {
    read_spef $spef
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set missing 0
    set floating 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set net [get_nets -of_objects [get_pins $name]]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net]]} {
            puts "HANDOFF: $name drives a load and has no parasitics"
            incr missing
        } else {
            incr floating
        }
    }
    if {$missing} {
        error "HANDOFF: $missing loaded nets without parasitics in $spef"
    }
    puts "HANDOFF: every loaded net annotated from $spef, $floating drivers without a load"
}
