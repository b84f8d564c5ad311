# A1 reserves on the slow-corner extraction of the design's tightest level, after a whole sign-off run

source flow/common.tcl
source flow/reports.tcl
set clock_tree_built 1
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/route/$top.odb
read_sdc -mode func $func_sdc
define_scene func_slow -mode func -liberty $slow_libs
set_mode func
set_propagated_clock [all_clocks]
set_thread_count $threads
read_spef $build_dir/signoff/$reserve_level/parasitics/slow_1p08V_125C.spef
if {[report_a1_reserve [stage_dir final]/a1_reserve_signoff.rpt]} { error "A1 reserve missed, see $build_dir/final/a1_reserve_signoff.rpt" }
