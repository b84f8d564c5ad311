# tdmd flow: loading and saving a stage

source flow/settings.tcl

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach lib $::slow_libs { read_liberty $lib }
}

proc stage_dir {stage} {
    file mkdir $::build_dir/$stage
    return $::build_dir/$stage
}

# Each stage restarts from the database that the one before it saved.
proc load_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage/$::top.odb
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_thread_count $::threads
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$::top.odb
    write_def $dir/$::top.def
    write_verilog $dir/$::top.v
}

proc report_stage {stage} {
    set dir [stage_dir $stage]
    report_design_area > $dir/area.rpt

    # Rows stop at the notch and are cut around the SRAM halos, so they are the area that cells may use.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}] }
    }
    set rows_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows_area [expr {$rows_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }
    set report [open $dir/utilization.rpt w]
    puts $report [format "standard cells   %10.0f um2" $cell_area]
    puts $report [format "free rows        %10.0f um2" $rows_area]
    puts $report [format "utilization      %10.1f %%  (target %.1f %%)" [expr {100 * $cell_area / $rows_area}] $::target_utilization]
    close $report
    report_worst_slack -max -digits 3 > $dir/worst_slack.rpt
    report_tns -digits 3 >> $dir/worst_slack.rpt
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $dir/setup_paths.rpt
    report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $dir/setup_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
}
