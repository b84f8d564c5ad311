# tdmd_1k: the specification's limits for the derivative with four 1024x32 SRAMs (A0, and A1 by inclusion),
# at the standard grade of tdmd.limits.toml on its own outline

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
period_ns = 8.51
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

# outline: the standard block's bounding box less four thirds of the SRAM and halo area that four 1024x32 SRAMs save,
# about 1.98 mm2 with the rows at 53%, and 1.5% for rows lost at the new halos
[[goal]]
figure = "die_area_um2"
max = 2010000

# the block's power at the workload, as for the standard block
[[goal]]
figure = "power_mw"
max = 26.5
