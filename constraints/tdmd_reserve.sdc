# tdmd: A1's timing reserves, for synthesis and layout only

# The metal-only respin puts its erasure gate in front of the error registers and its compares behind the
# derotated registers, and the specification keeps 0.6 ns and 0.3 ns of setup slack for them at the slow corner.
# Synthesis and timing repair see these paths shortened by the reserve, so that they build them for it. Sign-off
# times the same paths at the full period, and the reserve check reads its slack.
set reserve_period [expr {[info exists ::env(DMD_PERIOD)] ? $::env(DMD_PERIOD) : 8.51}]
set error_limit [expr {$reserve_period - 0.6}]
set derotated_limit [expr {$reserve_period - 0.3}]
set_max_delay $error_limit -to [get_cells u_datapath*.u_strip_loop.error_q*]
set_max_delay $derotated_limit -from [get_cells u_datapath*.u_derotator.derotated_*_q*]
# From a derotated register to an error register both reserves apply, and the larger one binds.
set_max_delay $error_limit -from [get_cells u_datapath*.u_derotator.derotated_*_q*] -to [get_cells u_datapath*.u_strip_loop.error_q*]
