# tdmd constraints, mode func

# clk_dmd
# The speed grade sets the period: 8.51 ns at 117.5 MHz, 7.407 ns at 135 MHz.
if {[info exists ::env(DMD_PERIOD)]} {
    # Each sign-off level passes its grade's period, and the layout is closed at the faster one.
    set dmd_period $::env(DMD_PERIOD)
} else {
    set dmd_period 8.51
}
create_clock -name clk_dmd -period $dmd_period [get_ports clk_dmd]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]

source constraints/tdmd_common.sdc

# Scan shift and test mode stay off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# The SRAM wrappers tie the BIST inputs low and A_DLY high, so these pins carry no timing.
set_case_analysis 0 [get_pins u_sram*.u_macro/A_BIST_*]
set_case_analysis 1 [get_pins u_sram*.u_macro/A_DLY]

# Port budgets count from the mean clock arrival at the registers, which the sourced procedure finds once the tree is built.
source /opt/signoff/sdc.tcl
set dmd [at_mean_arrival clk_dmd]
set apb [at_mean_arrival pclk]

# symbol ports, clk_dmd
set symbol_inputs [get_ports {sym0_valid sym0_i* sym0_q* sym0_slot* sym0_frame sym1_valid sym1_i* sym1_q* sym1_slot* sym1_frame}]
set_input_delay {*}$dmd -max 3.4 $symbol_inputs
set_input_delay {*}$dmd -min 0.0 $symbol_inputs
set_output_delay {*}$dmd -max 3.4 [get_ports {sym0_ready sym1_ready}]
set_output_delay {*}$dmd -min 0.0 [get_ports {sym0_ready sym1_ready}]

# soft-bit ports, clk_dmd
set_input_delay {*}$dmd -max 4.3 [get_ports {soft0_ready soft1_ready}]
set_input_delay {*}$dmd -min 0.0 [get_ports {soft0_ready soft1_ready}]
set soft_outputs [get_ports {soft0_valid soft0_slot* soft0_frame soft0_base* soft0_overlay* soft0_combined soft1_valid soft1_slot* soft1_frame soft1_base* soft1_overlay* soft1_combined}]
set_output_delay {*}$dmd -max 4.3 $soft_outputs
set_output_delay {*}$dmd -min 0.0 $soft_outputs

# APB, pclk
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports: chains 0 to 6 shift on clk_dmd, chain 7 on pclk
set_input_delay {*}$dmd -max 8.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$dmd -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$dmd -max 8.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$dmd -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# The chains only shift in mode shift, at 20 ns; in func the scan multiplexers select functional data.
# We bound the scan ports' paths by the shift period here and keep their hold checks.
set_max_delay 20.0 -from [get_ports scan_in*]
set_max_delay 20.0 -to [get_ports scan_out*]

# resets
# rst_dmd_n is asynchronous and reaches only the first flop of its reset synchronizer, and the scan bypass, in func.
# One clk_dmd period bounds the wire, and hold is meaningless for an input that has no clock.
set_max_delay $dmd_period -ignore_clock_latency -from [get_ports rst_dmd_n]
set_false_path -hold -from [get_ports rst_dmd_n]
# presetn is asynchronous and reaches only the first flop of its reset synchronizer, and the scan bypass, in func.
# One pclk period bounds the wire, and hold is meaningless for an input that has no clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# Configuration crosses by a four-phase handshake, so the copies load a value that has been stable for several pclk cycles.
# One clk_dmd period bounds the skew between the bits of a word, and hold is not a concern between unrelated clocks.
set_max_delay $dmd_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dmd]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dmd]
# Status crosses by a request and acknowledge snapshot or by two-flop synchronizers.
# One pclk period bounds the skew between the bits of a word, and hold is not a concern between unrelated clocks.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_dmd] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_dmd] -to [get_clocks pclk]
