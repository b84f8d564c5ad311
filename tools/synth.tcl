# tdmd synthesis at the slow corner, run as: gatesyn tools/synth.tcl OUT_DIR FILE_LIST [DEROT_WIDTH]
# Without a width the RTL's default stands.

set out_dir [lindex $argv 0]
set file_list [lindex $argv 1]
file mkdir $out_dir

set_thread_count 8

# libraries, macros last
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# make names the design's SRAM master; the standard block's by default
set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "RM_IHPSG13_1P_512x32_c2_bm_bist"}]
read_liberty $pdk/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Plain flops only, so that every register has a scan twin for the swap after the floorplan.
# sg13g2_sdfbbp_1 stays usable because no plain flop has both a set and a clear.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_lgcp_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*}

# registers stay as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates stand in the RTL, one for each register group and its load condition, so synthesis infers none.
# The Liberty marks the gate dont_use.
unset_dont_use sg13g2_slgcp_1
set_clock_gating -off

# design
set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
set parameters {}
if {[llength $argv] > 2} { set parameters [list -parameter DEROT_WIDTH=[lindex $argv 2]] }
read_rtl -top tdmd {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff constraints/tdmd_func.sdc
# make names the reserve constraints; B0 has none
set reserve_sdc [expr {[info exists ::env(RESERVE_SDC)] ? $::env(RESERVE_SDC) : "constraints/tdmd_reserve.sdc"}]
if {$reserve_sdc ne ""} { read_sdc $reserve_sdc }

# The RTL's own clock gates have a fixed enable in some places; keep them all.
set_dont_touch [get_cells -hierarchical *u_cell*]

synthesize -stages $out_dir/stages
write_netlist $out_dir/tdmd_synth.v

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_worst_slack -max > $out_dir/worst_slack.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
