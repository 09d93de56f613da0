# =============================================================================
# timing_model.tcl  Top timing model of one corner and its port figures
# =============================================================================

source flow/common/setup.tcl

load_stage 8_final

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The hand-off's own file of this corner, so that the model and the SPEF
# agree
source flow/handoff/annotation.tcl
check_annotation $::env(HANDOFF_SPEF)

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)

# -----------------------------------------------------------------------------
# Port figures
# -----------------------------------------------------------------------------
# Each port's worst path of each clock, as report_checks finds it in this
# session, in the model's terms: a requirement at the port against the
# clock's edge at its pin, without the uncertainty and the reconvergence
# credit, which the model does not hold. Reconvergence is turned off so
# that the worst slack also marks the latest arrival.
sta::set_crpr_enabled 0

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures [join {port direction kind clock figure_ns endpoint} \t]

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc note {port direction kind clock figure endpoint} {
    puts $::figures [join [list [get_full_name $port] $direction $kind $clock [format %.5f $figure] $endpoint] \t]
}

# Both ends of the path are read from its points, which count from the
# same edge, while the path end's own arrival includes the shift to the
# launching edge of a path between the two clocks.
proc port_delay {end} {
    set points [$end points]
    return [expr {[ns [[lindex $points end] arrival]] - [ns [[lindex $points 0] arrival]]}]
}

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Mean clock arrival at the top's registers, from which the port budgets
# count and which the chip's tree must match
foreach clock [all_clocks] {
    set name [get_name $clock]
    note [get_ports $name] clock mean_arrival $name [mean_clock_arrival $name] -
}

# Setup and hold at the inputs. A path under a maximum delay, as from a reset
# pin, is listed as a bound and not compared, because the model holds no
# such bound.
set_false_path -to $outputs
foreach port $inputs {
    foreach {side kind} {max setup min hold} {
        foreach end [find_timing_paths -from $port -path_delay $side] {
            if {[$end is_path_delay]} {
                note $port input bound_$side - [port_delay $end] [get_full_name [[$end path] pin]]
                continue
            }
            if {![$end is_check]} {
                continue
            }
            set latency [ns [$end target_clk_delay]]
            set margin  [ns [$end margin]]
            set delay   [port_delay $end]
            set figure  [expr {$side eq "max" ? $delay - $latency + $margin : $latency + $margin - $delay}]
            note $port input $kind [get_name [$end target_clk]] $figure [get_full_name [[$end path] pin]]
        }
    }
}
unset_path_exceptions -to $outputs

# The model's delay arcs hold no on-chip variation, which the chip applies
# to them as to any cell, while its setup and hold figures hold the
# block's own. The delays to the outputs are therefore read without derates.
unset_timing_derate

# Through paths, from an input to each output that it reaches
set every [llength $outputs]
foreach port $inputs {
    foreach {side kind} {max through_max min through_min} {
        foreach end [find_timing_paths -from $port -to $outputs -path_delay $side \
                         -group_path_count $every -endpoint_path_count 1] {
            if {[$end is_output_delay] && ![$end is_path_delay]} {
                note $port input $kind [get_name [$end target_clk]] [port_delay $end] \
                    [get_full_name [[$end path] pin]]
            }
        }
    }
}

# Clock to output, from the launching edge, which is the capture edge's
# default partner: the last launching edge before it for setup and the
# same edge for hold.
set_false_path -from $inputs
foreach port $outputs {
    foreach {side kind} {max clock_to_output_max min clock_to_output_min} {
        foreach end [find_timing_paths -to $port -path_delay $side] {
            if {![$end is_output_delay]} {
                continue
            }
            set clock   [$end source_clk]
            set period  [get_property $clock period]
            set capture [expr {[ns [$end target_clk_time]] / $period}]
            set cycles  [expr {$side eq "max" ? ceil($capture - 1e-6) - 1 : floor($capture + 1e-6)}]
            set launch  [expr {$cycles * $period}]
            note $port output $kind [get_name $clock] [expr {[ns [$end data_arrival_time]] - $launch}] \
                [get_full_name [[[$end path] start_path] pin]]
        }
    }
}
close $figures
