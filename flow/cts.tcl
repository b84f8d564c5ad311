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

# SRAM clock pins
# The SRAMs take an early clock of their own (below), so their clock pins stay out of the tree builder's sinks.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
foreach sram $srams { [$sram findITerm A_CLK] disconnect }

# trees
set buffer_list [expr {[info exists cts_buffer_cells] ? [list -buf_list $cts_buffer_cells] : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer {*}$buffer_list {*}[hook cts_options]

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

# branches across an SRAM
# The tree builder clusters sinks without regard to the SRAMs. Over an SRAM the clock layers run horizontally
# alone (Metal5), so a buffer with loads above and below one is routed round it through a channel between
# SRAMs. Such loads take a copy of the buffer, placed among them and driven from the same net.
if {[info exists cts_split_at_srams] && $cts_split_at_srams} {
    set sram_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
    proc centre {inst} {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    # Does the straight line from (x0, y0) to (x1, y1) pass through the box?
    proc crosses {x0 y0 x1 y1 box} {
        set low 0.0
        set high 1.0
        foreach {start delta least most} [list $x0 [expr {$x1 - $x0}] [$box xMin] [$box xMax] \
                $y0 [expr {$y1 - $y0}] [$box yMin] [$box yMax]] {
            if {$delta == 0} {
                if {$start <= $least || $start >= $most} { return 0 }
                continue
            }
            set enter [expr {($least - $start) / $delta}]
            set leave [expr {($most - $start) / $delta}]
            if {$enter > $leave} { lassign [list $leave $enter] enter leave }
            set low [expr {max($low, $enter)}]
            set high [expr {min($high, $leave)}]
            if {$low >= $high} { return 0 }
        }
        return 1
    }
    # Only the lowest branches are split, so that the levels above keep the balance that the tree builder gave them.
    proc drives_tree_buffers {inst} {
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} { return 0 }
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { return 1 }
        }
        return 0
    }
    set tree_buffers [lmap inst [$block getInsts] { if {[string match clkbuf_* [$inst getName]]} { set inst } else continue }]
    set split_report [open $dir/split_branches.rpt w]
    puts $split_report "buffer\tloads\tmoved"
    foreach buffer $tree_buffers {
        lassign [centre $buffer] x y
        set output [[$buffer findITerm X] getNet]
        set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set far {}
        foreach iterm $loads {
            lassign [centre [$iterm getInst]] load_x load_y
            foreach box $sram_boxes {
                set above [expr {max($y, $load_y) > [$box yMax]}]
                set below [expr {min($y, $load_y) < [$box yMin]}]
                if {$above && $below && [crosses $x $y $load_x $load_y $box]} { lappend far $iterm; break }
            }
        }
        if {![llength $far] || [llength $far] == [llength $loads]} continue
        if {[lsearch -exact [lmap iterm $far { drives_tree_buffers [$iterm getInst] }] 1] >= 0} continue
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_far]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $far {
            lassign [centre [$iterm getInst]] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
        $copy setPlacementStatus PLACED
        set net [odb::dbNet_create $block [$output getName]_far]
        $net setSigType CLOCK
        [$copy findITerm X] connect $net
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $net
        }
        puts $split_report [format "%s\t%d\t%d" [$buffer getName] [llength $loads] [llength $far]]
    }
    close $split_report
    global_connect
    detailed_placement
}

# port budgets now follow the tree
reread_constraints
estimate_parasitics -placement

# early SRAM clock
# The read path from an SRAM to the register beside it is longer than the period at the slow corner, while the
# SRAM inputs have several ns to spare. Each datapath's SRAMs therefore take their clock through a buffer
# of their own from a net higher in the tree than the registers' leaves. We walk up the branch of the register
# nearest the group, from its leaf towards the port, and take the first net that clocks the SRAMs at least the
# planned offset ahead of the registers' mean arrival at the slow corner.
set registers [lmap pin [all_registers -clock [get_clocks clk_dmd] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set pin
}]
set register_arrivals [lmap pin $registers { clock_pin_latency $pin func_slow clk_dmd }]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double([llength $register_arrivals])}]

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list $x $y
}

# Nets from a register's clock pin up to the port, through buffers alone; empty where a gate stands on the way.
proc clock_branch {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        set drivers [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else continue }]
        if {![llength $drivers]} break
        set inst [[lindex $drivers 0] getInst]
        set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} { return {} }
        set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
        set net [[lindex $inputs 0] getNet]
    }
    return $nets
}

set sram_report [open $dir/sram_clock.rpt w]
puts $sram_report [format "registers' mean arrival at the slow corner %.3f ns, planned SRAM offset %.3f ns" $register_mean $sram_clock_offset]
puts $sram_report [format "%-16s %-34s %-14s %7s %10s %9s" group tap buffer loads arrival_ns offset_ns]
source flow/sram_roles.tcl
foreach datapath {0 1} {
    set group [lmap sram $srams { if {[dict get [sram_role $sram] datapath] == $datapath} { set sram } else continue }]
    if {[llength $group] != [llength $srams] / 2} { error "SRAM group of datapath $datapath has [llength $group] of [llength $srams] SRAMs" }

    # buffer at the centre of the group's clock pins
    set sum_x 0.0
    set sum_y 0.0
    foreach sram $group {
        lassign [pin_location [$sram findITerm A_CLK]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {round($sum_x / [llength $group])}]
    set centre_y [expr {round($sum_y / [llength $group])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_clock_buffer_cells 0]] sram_clock_buffer_$datapath]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$datapath]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach sram $group { [$sram findITerm A_CLK] connect $net }
    set buffer_input [$buffer findITerm A]

    # taps, from the nearest register's leaf upwards
    set nearest {}
    foreach pin $registers {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_location $iterm] x y
        lappend nearest [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $iterm]
    }
    set branch {}
    foreach entry [lsort -real -index 0 $nearest] {
        set branch [clock_branch [lindex $entry 1]]
        if {[llength $branch]} break
    }
    if {![llength $branch]} { error "no register near SRAM group $datapath is clocked through buffers alone" }
    # On each tap the weaker buffer goes first, so the first pair that reaches the offset exceeds it least.
    set chosen ""
    foreach tap $branch {
        set loads [llength [lmap term [$tap getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
        if {$loads >= $cts_cluster_size} continue
        $buffer_input connect $tap
        foreach cell $sram_clock_buffer_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set arrival [tcl::mathfunc::max {*}[lmap sram $group { clock_pin_latency [get_pins [$sram getName]/A_CLK] func_slow clk_dmd }]]
            set offset [expr {$register_mean - $arrival}]
            puts $sram_report [format "%-16s %-34s %-14s %7d %10.3f %9.3f" datapath$datapath [$tap getName] $cell [expr {$loads + 1}] $arrival $offset]
            set chosen [list [$tap getName] $cell]
            if {$offset >= $sram_clock_offset} break
        }
        if {$offset >= $sram_clock_offset} break
        $buffer_input disconnect
    }
    if {$chosen eq ""} { error "no tap with a free load on the branch of SRAM group $datapath" }
    if {[$buffer_input getNet] eq "NULL"} { $buffer_input connect [$block findNet [lindex $chosen 0]] }
    puts $sram_report "datapath$datapath takes [join $chosen {, }]"
}
close $sram_report
detailed_placement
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
