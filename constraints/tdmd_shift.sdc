# tdmd constraints, mode shift

# clk_dmd at the shift rate
create_clock -name clk_dmd -period 20.0 [get_ports clk_dmd]

# pclk
create_clock -name pclk -period 20.0 [get_ports pclk]

source constraints/tdmd_common.sdc

# Scan shift holds both test controls high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The SRAM wrappers tie the BIST inputs low and A_DLY high, so these pins carry no timing.
set_case_analysis 0 [get_pins u_sram*.u_macro/A_BIST_*]
set_case_analysis 1 [get_pins u_sram*.u_macro/A_DLY]

# Port budgets count from the mean clock arrival at the registers, which the sourced procedure finds once the tree is built.
source /opt/signoff/sdc.tcl
set dmd [at_mean_arrival clk_dmd]
set apb [at_mean_arrival pclk]

# Every port is timed as a 50 MHz interface in shift. The reset synchronizers are bypassed in scan_mode,
# so both resets are ordinary inputs of their domain here.
set dmd_inputs [get_ports {sym0_valid sym0_i* sym0_q* sym0_slot* sym0_frame sym1_valid sym1_i* sym1_q* sym1_slot* sym1_frame
    soft0_ready soft1_ready rst_dmd_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set dmd_outputs [get_ports {sym0_ready sym1_ready soft0_valid soft0_slot* soft0_frame soft0_base* soft0_overlay* soft0_combined
    soft1_valid soft1_slot* soft1_frame soft1_base* soft1_overlay* soft1_combined
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* presetn scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]

# clk_dmd ports
set_input_delay {*}$dmd -max 8.0 $dmd_inputs
set_input_delay {*}$dmd -min 0.0 $dmd_inputs
set_output_delay {*}$dmd -max 8.0 $dmd_outputs
set_output_delay {*}$dmd -min 0.0 $dmd_outputs

# pclk ports
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# clock crossings
# The two clocks come from unrelated sources in shift too, and no chain mixes them.
# One period bounds what still crosses, and hold is not a concern between unrelated clocks.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dmd]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dmd]
# The same bound in the other direction.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_dmd] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_dmd] -to [get_clocks pclk]
