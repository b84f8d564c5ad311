# tdmd reports of the stages after placement: slack by scene, the A1 reserves, clock trees and area

proc scene_names {} { lmap scene [sta::scenes] { $scene name } }

proc to_ns {seconds} { expr {$seconds * 1e9} }

# worst and total slack of setup and hold in every scene
proc report_scene_slack {file} {
    set report [open $file w]
    puts $report [format "%-12s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [scene_names] {
        puts $report [format "%-12s %9.3f %9.3f %9.3f %9.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }
    close $report
}

# A1 reserves: the erasure gate goes in front of the error registers and its compares load the derotated ones.
proc report_a1_reserve {file} {
    set report [open $file w]
    puts $report [format "%-44s %9s %9s  %s" paths slack_ns least_ns verdict]
    set targets [list \
        "into u_datapath*.u_strip_loop.error_q*" -to [get_cells u_datapath*.u_strip_loop.error_q*] $::a1_error_reserve \
        "out of u_datapath*.u_derotator.derotated_*" -from [get_cells u_datapath*.u_derotator.derotated_*_q*] $::a1_derotated_reserve]
    set failed 0
    foreach {label side cells least} $targets {
        set worst 1e9
        set end ""
        # Where the reserves' constraints are loaded, a path's slack is counted from its reserve.
        set shift [expr {$::reserve_loaded ? $least : 0.0}]
        foreach path [find_timing_paths -path_delay max $side $cells -scenes func_slow -group_path_count 1] {
            set slack [expr {[to_ns [$path slack]] + $shift}]
            if {$slack < $worst} { set worst $slack; set end [get_full_name [$path pin]] }
        }
        set verdict [expr {$worst >= $least ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        puts $report [format "%-44s %9.3f %9.3f  %s  worst end %s" $label $worst $least $verdict $end]
    }
    close $report
    return $failed
}

# Latency at every register clock pin, late rise, by clock and scene, and the SRAM clock pins apart.
proc clock_pin_latency {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} { return "" }
    return $late
}

proc report_clock_tree {file} {
    set report [open $file w]
    puts $report [format "%-12s %-8s %6s %9s %9s %9s %9s" scene clock sinks min_ns mean_ns max_ns skew_ns]
    foreach scene [scene_names] {
        set mode [lindex [split $scene _] 0]
        set_mode $mode
        foreach clock [lmap clock [all_clocks] { get_name $clock }] {
            set latencies {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set cell [$pin instance]
                set master [get_property $cell ref_name]
                if {[string match sg13g2_slgcp* $master]} continue
                set latency [clock_pin_latency $pin $scene $clock]
                if {$latency eq ""} continue
                lappend latencies $latency
            }
            if {![llength $latencies]} continue
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            puts $report [format "%-12s %-8s %6d %9.3f %9.3f %9.3f %9.3f" $scene $clock [llength $latencies] $low $mean $high [expr {$high - $low}]]
        }
    }
    set_mode [lindex $::mode_sdcs 0]

    # Each SRAM's clock against the registers that take its read data, at the slow corner.
    puts $report ""
    puts $report [format "%-20s %9s %9s %9s %6s" sram clock_ns readers_ns early_ns readers]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set sram [get_cells $name]
        set sram_latency [clock_pin_latency [get_pins $name/A_CLK] func_slow clk_dmd]
        set readers {}
        foreach path [find_timing_paths -path_delay max -from $sram -scenes func_slow -group_path_count 64 -endpoint_path_count 1] {
            set reader [get_full_name [[$path pin] instance]]
            set clock_pin [get_pins -quiet $reader/CLK]
            if {[llength $clock_pin]} { lappend readers [clock_pin_latency $clock_pin func_slow clk_dmd] }
        }
        set readers [lmap value $readers { if {$value eq ""} continue else { set value } }]
        if {$sram_latency eq "" || ![llength $readers]} {
            puts $report [format "%-20s %9s" $name "no clock or no readers"]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
        puts $report [format "%-20s %9.3f %9.3f %9.3f %6d" $name $sram_latency $mean [expr {$mean - $sram_latency}] [llength $readers]]
    }
    puts $report ""
    report_reset_trees $report
    puts $report ""
    puts $report "skew between registers joined by a path, setup and hold"
    close $report
    tee -quiet -append -file $file { report_clock_skew -setup -digits 3 }
    tee -quiet -append -file $file { report_clock_skew -hold -digits 3 }
}

# Insertion delay of each reset tree, from the synchronizer's bypass output to every load, with the count of
# buffers on the way. The loads are found by walking down from the root through any buffer.
proc report_reset_trees {report} {
    set block [ord::get_db_block]
    puts $report [format "%-10s %-10s %-8s %6s %6s %9s %9s %9s %9s" scene tree clock sinks depth min_ns mean_ns max_ns spread_ns]
    foreach port $::scan_async_ports {
        set top [$block findInst ${port}_tree_root]
        if {$top eq "NULL"} {
            puts $report [format "%-10s %-10s no tree" - $port]
            continue
        }
        # The root is the first cell above the tree that is no buffer; repairs may have put repeaters before it.
        set root [[$top findITerm A] getNet]
        while {1} {
            set driver ""
            foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
            if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set root [[[$driver getInst] findITerm A] getNet]
        }
        if {$driver eq ""} {
            puts $report [format "%-10s %-10s no driver above the tree" - $port]
            continue
        }
        set sinks {}
        set nets [list [list $root 0]]
        while {[llength $nets]} {
            lassign [lindex $nets 0] net depth
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend nets [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
                } else {
                    lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $depth]
                }
            }
        }
        set driver_pin [$driver getInst]
        set driver_pin [get_pins [$driver_pin getName]/[[$driver getMTerm] getName]]
        foreach scene {func_slow func_fast} {
            set_mode func
            set clock ""
            foreach candidate [lmap item [all_clocks] { get_name $item }] {
                set start [clock_pin_latency $driver_pin $scene $candidate]
                if {$start ne ""} { set clock $candidate; break }
            }
            if {$clock eq ""} {
                puts $report [format "%-10s %-10s no arrival at the root" $scene $port]
                continue
            }
            set delays {}
            set depths {}
            foreach sink $sinks {
                lassign $sink pin depth
                set arrival [clock_pin_latency [get_pins $pin] $scene $clock]
                if {$arrival eq ""} continue
                lappend delays [expr {$arrival - $start}]
                lappend depths $depth
            }
            if {[llength $delays] != [llength $sinks]} {
                puts $report [format "%-10s %-10s %d of %d loads have no arrival" $scene $port [expr {[llength $sinks] - [llength $delays]}] [llength $sinks]]
            }
            if {![llength $delays]} continue
            set low [tcl::mathfunc::min {*}$delays]
            set high [tcl::mathfunc::max {*}$delays]
            set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
            set depth_text [expr {[tcl::mathfunc::min {*}$depths] == [tcl::mathfunc::max {*}$depths] ? [lindex $depths 0] : "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"}]
            puts $report [format "%-10s %-10s %-8s %6d %6s %9.3f %9.3f %9.3f %9.3f" $scene $port $clock [llength $delays] $depth_text $low $mean $high [expr {$high - $low}]]
        }
    }
}

# the figures of a stage after placement
proc report_stage_after_place {stage} {
    set dir [stage_dir $stage]
    report_stage $stage
    report_scene_slack $dir/slack.rpt
    report_a1_reserve $dir/a1_reserve.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 > $dir/hold_ends.rpt
    report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > $dir/hold_paths.rpt
}

# The clock port that drives a register, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Every register must have a spare flop on its own clock within reach, centre to centre, since a metal change
# cannot move a spare to the other clock; returns the count of those that have none.
proc report_spare_reach {reach file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spare_points {}
    set registers {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] eq "NULL" || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set clock [clock_port $inst]
        if {[string match spare_flop_* [$inst getName]]} {
            dict lappend spare_points $clock $centre
        } else {
            lappend registers [$inst getName] $clock $centre
        }
    }
    set figures {}
    set beyond 0
    foreach {name clock centre} $registers {
        lassign $centre x y
        set nearest 1e9
        if {[dict exists $spare_points $clock]} {
            foreach point [dict get $spare_points $clock] { set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}] }
        }
        if {![dict exists $figures $clock]} { dict set figures $clock [list 0 0 0.0 ""] }
        lassign [dict get $figures $clock] count out worst worst_name
        incr count
        if {$nearest > $reach} { incr out; incr beyond }
        if {$nearest > $worst} { set worst $nearest; set worst_name $name }
        dict set figures $clock [list $count $out $worst $worst_name]
    }
    set report [open $file w]
    foreach clock [lsort [dict keys $figures]] {
        lassign [dict get $figures $clock] count out worst worst_name
        set spares [expr {[dict exists $spare_points $clock] ? [llength [dict get $spare_points $clock]] : 0}]
        puts $report [format "%s: registers %d, spare flops %d, farthest spare flop %.1f um (%s), limit %.1f um, %d beyond" \
            [expr {$clock eq "" ? "no clock port" : $clock}] $count $spares $worst $worst_name $reach $out]
    }
    puts $report [expr {$beyond ? "FAIL $beyond registers beyond reach" : "PASS every register has a spare flop on its clock within reach"}]
    close $report
    return $beyond
}
