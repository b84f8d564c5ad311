# tdmd flow: loading and saving a stage

source flow/settings.tcl

# Set once the reserves' constraints are read, which shorten the reserve paths in every report. A1, which
# spends the reserves, sets with_reserves to 0 before it loads its stage.
set reserve_loaded 0
if {![info exists with_reserves]} { set with_reserves 1 }

# Commands and options of a particular tool come from the hook file that tools/ names; without one, none run.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} { source $::env(PNR_HOOKS) }

proc hook {name args} {
    if {[info commands ::hook_$name] eq ""} { return {} }
    ::hook_$name {*}$args
}

proc read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach lib $::slow_libs { read_liberty $lib }
}

# Stages after placement time every mode at both corners, each pair as a scene.
proc load_stage_scenes {stage {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach lib [concat $::slow_libs $::fast_libs] { read_liberty $lib }
    read_db $::build_dir/$stage/$::top.odb
    foreach {mode sdc} $::mode_sdcs {
        read_sdc -mode $mode $sdc
        if {$mode eq "func" && $::with_reserves && $::reserve_sdc ne ""} {
            read_sdc -mode $mode $::reserve_sdc
            set ::reserve_loaded 1
        }
        if {$tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    foreach mode [dict keys $::mode_sdcs] {
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    source $::platform_dir/setRC.tcl
    set_thread_count $::threads
    hook after_load
}

# Once the tree stands, port budgets count from its mean arrival, so every mode's constraints are read again.
proc reread_constraints {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::mode_sdcs {
        set_mode $mode
        read_sdc $sdc
        if {$mode eq "func" && $::reserve_loaded} { read_sdc $::reserve_sdc }
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::mode_sdcs 0]
}

# Sign-off judges slew and load on nets that case analysis holds constant too, such as the inverted scan_mode
# that reaches every SRAM, so electrical repair runs with the test controls free.
proc repair_design_all_nets {} {
    foreach mode [dict keys $::mode_sdcs] {
        set_mode $mode
        unset_case_analysis [get_ports $::test_control_ports]
    }
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin {*}[hook repair_design_options]
    reread_constraints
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
    if {$::reserve_sdc ne ""} {
        read_sdc $::reserve_sdc
        set ::reserve_loaded 1
    }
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
        if {[$master isCore] && [$master getType] ne "CORE_SPACER"} { set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}] }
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
