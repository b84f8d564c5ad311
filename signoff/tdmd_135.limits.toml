# tdmd_135: the specification's limits for the 135 MHz grade of the demodulator block (A0, and A1 by inclusion),
# signed off on the same layout as the standard grade of tdmd.limits.toml

kind = "block"
kit = "ihp-sg13g2"

# planned size: about 25,000 cells at a derotator width of 14, measured at the first synthesis; twice that
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, by mode
[[timing.clock]]
name = ["clk_dmd"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# front end symbol ports
[[timing.port]]
name = ["sym0_*", "sym1_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# FEC decoder soft-bit ports
[[timing.port]]
name = ["soft0_*", "soft1_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# APB on pclk
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every port in scan shift, as the other 50 MHz interface
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# on-chip neighbours drive and load every port, clocks too
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# two symbols a clk_dmd cycle, from the testbench's sustained workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# outline fixed at RTL freeze: an L in a 1,760 x 1,217 um bounding box, rows at 53%
[[goal]]
figure = "die_area_um2"
max = 2142000

# the standard grade's 26.5 mW at 117.5 MHz scaled with the clock: the same energy a symbol, at the same workload
[[goal]]
figure = "power_mw"
max = 30.4
