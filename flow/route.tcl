# tdmd routing: global routing, repair on its wires, antennas, fill and detailed routing

source flow/common.tcl
source flow/reports.tcl
load_stage_scenes cts 1
set dir [stage_dir route]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global routing
# The route stops here with an error if any overflow is left, and the congestion report says where.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $dir/congestion.rpt -guide_file $dir/route.guide
estimate_parasitics -global_routing
report_scene_slack $dir/slack_global_route.rpt
report_a1_reserve $dir/a1_reserve_global_route.rpt

# repair on the global routes
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_scene_slack $dir/slack_global_route_repaired.rpt
report_a1_reserve $dir/a1_reserve_global_route_repaired.rpt

# antennas, on the global routes
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose

# fill before detailed routing, without decap, which breaks M1.b beside the cells
filler_placement $fill_cells
check_placement -verbose
global_connect

# notch keep-out
# The notch holds the only routing keep-outs. The router takes metal that touches one for a short, and the
# notch pins end on its edge, so each layer's keep-out is drawn back one spacing into the notch. That sliver
# is too narrow for a wire.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set gap [$layer getSpacing]
    set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer [expr {[lindex $corner 0] + $gap}] [expr {[lindex $corner 1] + $gap}] {*}[lrange $corner 2 3]
}

# detailed routing
detailed_route -output_drc $dir/drc.rpt -or_seed $route_seed -verbose 1
set antenna_violations [check_antennas -report_file $dir/antenna.rpt]
global_connect

set drc_file [open $dir/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set summary [open $dir/route_summary.rpt w]
puts $summary "global routing overflow  0 (global_route stops on any)"
puts $summary "router violations        $drc_violations"
puts $summary "antenna violations       $antenna_violations"
close $summary

# The database and DEF are written before any extraction, which drops the router's patches.
save_stage route

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$top.spef
read_spef $dir/$top.spef
report_stage_after_place route
report_clock_tree $dir/clock_skew.rpt
