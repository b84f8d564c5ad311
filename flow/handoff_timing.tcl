# tdmd hand-off: the timing view of one corner, from the routed database and the parasitics of its RC

source flow/common.tcl

set corner $::env(VIEW_CORNER)
set view_sdc $::env(VIEW_SDC)
set output $::env(VIEW_LIB)
if {[info exists ::env(VIEW_THREADS)]} { set threads $::env(VIEW_THREADS) }

# libraries of each corner, standard cells first
set cell_lib_dir $pdk_ref/sg13g2_stdcell/lib
set sram_lib_dir $pdk_ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow $slow_libs \
    typ  [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib] \
    fast $fast_libs]
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner, expected one of [dict keys $corner_libs]" }

# One corner only. With a second one loaded, the view takes the slow clock-to-output at every corner.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/route/$top.odb"}]
set_thread_count $threads

# The port budgets count from the built tree.
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$build_dir/final/$top.spef"}]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $output
