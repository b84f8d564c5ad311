# Global routing congestion of a placed tdmd DEF, over the die and at the inner corner, before the clock trees
# Run as: PLACED_DEF=FILE REPORT=FILE openroad -gui -exit scripts/corner_congestion.tcl, offscreen, since the
# congestion map is filled only in a session with the viewer

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLACED_DEF)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion
set heat_file [file rootname $::env(REPORT)].csv
gui::dump_heatmap Routing $heat_file

# The window reaches 200 um each way from the notch's inner corner, where both symbol buses turn.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] / 2.0 / $dbu}]
set corner_y [expr {[$die yMax] / 2.0 / $dbu}]
set reach 200.0
set window [list [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] $corner_x [expr {$corner_y + $reach}]]

proc summary {values} {
    if {![llength $values]} { error "no routing cells in the window" }
    set sorted [lsort -real $values]
    set full [llength [lmap value $values { if {$value >= 100.0} { set value } else continue }]]
    format "%5d cells, mean %5.1f%%, 90th percentile %5.1f%%, most %5.1f%%, %d full" [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted [expr {int(0.9 * [llength $sorted])}]] \
        [lindex $sorted end] $full
}
set all {}
set inside {}
set lines [split [string trim [read [open $heat_file]]] "\n"]
foreach line [lrange $lines 1 end] {
    lassign [split $line ,] x0 y0 x1 y1 value
    lappend all $value
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 >= $wx0 && $x1 <= $wx1 && $y0 >= $wy0 && $y1 <= $wy1} { lappend inside $value }
}
set report [open $::env(REPORT) w]
puts $report "routing congestion after global routing of the placement, usage of each routing cell's capacity (the map caps it at 100%)"
puts $report [format "whole die     %s" [summary $all]]
puts $report [format "inner corner  %s  (%.0f..%.0f x %.0f..%.0f um)" [summary $inside] {*}$window]
close $report

