# tdmd clock trees: trees for clk_dmd and pclk, timing repair at both corners and detailed placement

source flow/common.tcl
source flow/reports.tcl
load_stage_scenes place
set dir [stage_dir cts]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# clock gates at their registers' centre
# Placement leaves each gate between its enable logic and its registers. The tree below a gate switches only
# when the gate opens, and the branch up to it in every cycle, so the gate goes to the centre of the registers
# that it clocks and the tree builder buffers its output from there.
set block [ord::get_db_block]
set gate_report [open $dir/clock_gates.rpt w]
puts $gate_report "gate\tsinks\tmoved_um"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set iterm } else continue
    }]
    set sinks [lsearch -all -inline -not -exact [lmap iterm $sinks { $iterm getInst }] $inst]
    if {![llength $sinks]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set box [$sink getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {round($sum_x / [llength $sinks] - [[$inst getMaster] getWidth] / 2.0)}]
    set new_y [expr {round($sum_y / [llength $sinks] - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setLocation $new_x $new_y
    puts $gate_report [format "%s\t%d\t%.1f" [$inst getName] [llength $sinks] \
        [expr {hypot($new_x - $old_x, $new_y - $old_y) / [$block getDefUnits]}]]
}
close $gate_report
detailed_placement

# trees
# The SRAM clock pins are sinks of the clk_dmd tree, balanced by their own insertion delay against the registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    {*}[hook cts_options]

# A clock with few registers can be left without a buffer; sign-off wants a tree on every clock.
foreach clock {clk_dmd pclk} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set register_sinks [lmap iterm $sinks { if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getInst] findITerm SCE] ne "NULL"} { set iterm } else continue }]
    if {[llength $register_sinks]} {
        puts "cts: $clock drives [llength $register_sinks] sinks straight from its port, buffering it"
        insert_buffer -buffer_cell $cts_tiny_buffer -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root
    }
}
detailed_placement

# port budgets now follow the tree
reread_constraints
estimate_parasitics -placement
report_scene_slack $dir/slack_before_repair.rpt
report_a1_reserve $dir/a1_reserve_before_repair.rpt

# repair: setup binds at the slow corner, hold at the fast one
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage cts
report_stage_after_place cts
report_clock_tree $dir/clock_skew.rpt
