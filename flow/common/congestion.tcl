# =============================================================================
# congestion.tcl  Global route of a placed level
# =============================================================================

source flow/common/setup.tcl

load_stage 5_place
source [level_file backend.tcl]

set_routing_layers -signal $signal_layers
source_rules flow/common/rules_clock_layers.tcl
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report $build/reports/5_congestion.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report

# Overflow in all, then the worst 50 um squares by direction
set figures [overflow_figures $report]
set out [open $build/reports/5_congestion.txt w]
puts $out [format "%-12s %6d edges over capacity" Horizontal [dict get $figures Horizontal]]
puts $out [format "%-12s %6d edges over capacity" Vertical [dict get $figures Vertical]]
puts $out [format "%-12s %6d tracks short" Total [dict get $figures tracks]]

# The router writes no report where nothing overflows
set squares [dict create]
set lines {}
if {[file exists $report]} {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
}
set direction {}
set tracks 0
foreach line $lines {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} {
        continue
    }
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> x y]} {
        set key [format "%s %5d %5d" [string index $direction 0] \
            [expr {int($x / 50) * 50}] [expr {int($y / 50) * 50}]]
        dict incr squares $key $tracks
    }
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $squares]
puts $out "Worst 50 um squares (direction, x, y, tracks short):"
foreach {key tracks} [lrange $ranked 0 39] {
    puts $out "  $key  $tracks"
}
close $out
