# Setup endpoints of clk_dmd by path group, on a sign-off run's layout and slow-corner parasitics, or on a placed
# database with ideal clocks and placement parasitics
# Run as: RUN=build/signoff/NAME DMD_PERIOD=7.407 openroad -exit scripts/path_groups.tcl
#     or: PLACED_DEF=build/place/tdmd.def REPORT=FILE openroad -exit scripts/path_groups.tcl
# Every endpoint under its group's bound is listed; the bound is 0 but for A1's reserve groups. MARGIN (ns) lists
# the endpoints that far above the bound too, to show each group's nearest ones on a layout that passes.

source flow/settings.tcl

set corner slow_1p08V_125C
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 0.0}]
foreach lib $slow_libs { read_liberty $lib }
if {[info exists ::env(PLACED_DEF)]} {
    set report_file $::env(REPORT)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $::env(PLACED_DEF)
    set ::clock_tree_built 0
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} else {
    set run $::env(RUN)
    set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$run/path_groups.rpt"}]
    read_db $run/layout/final.odb
    read_spef $run/parasitics/$corner.spef
    set ::clock_tree_built 1
    read_sdc $func_sdc
    foreach clock [all_clocks] { set_propagated_clock $clock }
}

# groups, first match wins: name, pattern on the startpoint, pattern on the endpoint, bound in ns
set groups {
    {{clock-gate enables}     *                          *u_clock_gate*/GATE        0.0}
    {{SRAM read}              *u_macro/A_DOUT*           *                          0.0}
    {{SRAM inputs}            *                          *u_macro/A_*               0.0}
    {{A1 error reserve}       *                          *u_strip_loop.error_q*     0.6}
    {{A1 derotated reserve}   *u_derotator.derotated_*   *                          0.3}
    {{L0 input and table}     *                          *u_derotator.sample_*      0.0}
    {{L0 input and table}     *                          *u_derotator.cos_q*        0.0}
    {{L0 input and table}     *                          *u_derotator.sin_q*        0.0}
    {{L0 input and table}     *                          *u_input.*                 0.0}
    {{L1 derotator}           *                          *u_derotator.derotated_*   0.0}
    {{L2 strip}               *                          *u_strip_loop.*            0.0}
    {{L3 loop filter}         *                          *u_nco.*                   0.0}
    {{estimators}             *                          *u_estimator.*             0.0}
    {{demapper}               *                          *u_demapper.*              0.0}
    {{diversity}              *                          *u_diversity.*             0.0}
    {{output and credit}      *                          *u_output.*                0.0}
    {{ports}                  *                          *                          0.0}
}

proc group_of {start end} {
    foreach group $::groups {
        lassign $group name start_pattern end_pattern bound
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} { return [list $name $bound] }
    }
    return [list other 0.0]
}

set stats [dict create]
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {0.6 + $margin}]] {
    if {[get_name [get_property $path endpoint_clock]] ne "clk_dmd"} continue
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    lassign [group_of $start $end] name bound
    if {$slack >= $bound + $margin} continue
    if {![dict exists $stats $name]} { dict set stats $name [list 0 $slack $start $end] }
    lassign [dict get $stats $name] count worst worst_start worst_end
    incr count
    if {$slack < $worst} { lassign [list $slack $start $end] worst worst_start worst_end }
    dict set stats $name [list $count $worst $worst_start $worst_end]
    lappend lines [format "%-22s %8.3f  %s -> %s" $name $slack $start $end]
}

set out [open $report_file w]
puts $out [format "clk_dmd at %s ns, setup at %s, endpoints under their group's bound plus %.2f ns" [get_property [get_clocks clk_dmd] period] $corner $margin]
puts $out [format "%-22s %6s %9s  %s" group count worst "worst path"]
dict for {name entry} $stats {
    lassign $entry count worst start end
    puts $out [format "%-22s %6d %9.3f  %s -> %s" $name $count $worst $start $end]
}
puts $out ""
foreach line [lsort $lines] { puts $out $line }
close $out
puts "wrote $report_file"
