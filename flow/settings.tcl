# tdmd flow settings, by stage

# run
set threads 8
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set top tdmd

# kit
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The flow platform's LEFs are the ones that sign-off reads the layout with.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_lef $pdk_ref/sg13g2_sram/lef/$sram_master.lef
set slow_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $pdk_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set func_sdc constraints/tdmd_func.sdc
set mode_sdcs [list func $func_sdc shift constraints/tdmd_shift.sdc]
# A1's reserves, which synthesis and repair build for and sign-off leaves out
set reserve_sdc constraints/tdmd_reserve.sdc
set site CoreSite
set dont_use_cells {sg13g2_lgcp_* sg13g2_sdfbbp_* sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# layers: signals on Metal1 to Metal5, the grid on Metal5 and TopMetal1, TopMetal2 left to the chip
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set top_signal_layer Metal5
set grid_layers {Metal5 TopMetal1}
set track_pitch_x 0.48
set track_pitch_y 0.42

# floorplan: outline
# The die is an L, its bounding box less the upper-right quarter (the notch). With outline_from_area set,
# the height follows from the synthesized cell area at the target utilization; the width stays as given.
# The first outline allowed 18% of growth after synthesis and was 1,240 um high. The routed layout grew by 12%,
# and 1,217 um puts its rows at 53% once the core margins and the rows cut at the halos are counted.
set die_width 1760.0
set die_height 1217.0
set outline_from_area 0
set core_margin_x 4.8
set core_margin_y 3.78
set target_utilization 53.0
# The rows end between 52% and 53% at sign-off, so that the outline is not larger than the logic needs.
set least_utilization 52.0
set growth_after_synthesis 1.12
set least_band_height 60.0

# floorplan: SRAM groups
# Two rows per datapath face each other across the channel; ensemble e takes column e, bank b row b.
set sram_rows 2
set sram_channel 60.0
set sram_top_gap 30.0
set sram_inner_gap 30.0
set sram_halo 5.0
set sram_pin_halo 10.0

# floorplan: partial blockage where the symbol bus of datapath 1 turns the inner corner
set corner_blockage_width 120.0
set corner_blockage_height 280.0
set corner_blockage_density 50

# floorplan: pins
set pin_pitch 3.36
set pin_depth 1.0
set left_pin_start 40.0
set bottom_pin_start 60.0
# The 51 pins of the notch edge fit between the inner corner and the halo of the SRAM group above it at seven
# Metal3 tracks each, so that no symbol wire has to leave through the strip beside the SRAMs.
set notch_pin_start 2.94
set notch_pin_pitch 2.94
set vertical_edge_pin_layer Metal3
set horizontal_edge_pin_layer Metal2

# power grid
set rail_width 0.44
# With TopMetal1 straps every 50.4 um the routed block drops 0.10% on VDD and 0.08% on VSS at 0.5 toggles
# per clk_dmd period (make ir, run r10). A copy with a 75.6 um pitch, compared with this one at placement,
# dropped 0.16% and 0.19% where this one dropped 0.09% on each rail.
set stripe_width 2.2
set stripe_pitch 50.4
set stripe_offset 13.6
set sram_stripe_width 2.0
set sram_stripe_pitch 20.0
set sram_stripe_offset 10.0

# scan: every plain flop has a scan twin
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_chains_dmd 7
set scan_chains_apb 1
set scan_strip_height 60.0
set scan_async_ports {rst_dmd_n presetn}
set test_control_ports {scan_en scan_mode}

# placement
set place_density 0.62
set place_seed 1

# placement: spares
# Gates and flops take 2% of the routed cell area. The tree, repairs and hold buffers add about 13% to the
# cells after the first placement, so the share is taken of that area grown by 16%. The grid pitch keeps each
# register within 127 um of a spare flop and leaves 23 um for the cells to move in later placement.
set spare_area_share 0.02
set spare_area_growth 1.16
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_flop_reach 150.0
set spare_reach_margin 20.0
set spare_grid_pitch 180.0
set spare_grid_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_buf_2}
set spare_derotated_gates [concat \
    [lrepeat 16 sg13g2_nor2_1] [lrepeat 12 sg13g2_nand2_1] [lrepeat 8 sg13g2_xor2_1] [lrepeat 6 sg13g2_or2_1] \
    [lrepeat 4 sg13g2_and2_1] [lrepeat 4 sg13g2_a21oi_1] [lrepeat 4 sg13g2_inv_1] [lrepeat 2 sg13g2_mux2_1] [lrepeat 2 sg13g2_buf_2]]
set spare_error_gates [concat \
    [lrepeat 20 sg13g2_and2_1] [lrepeat 4 sg13g2_buf_2] [lrepeat 4 sg13g2_inv_1] [lrepeat 2 sg13g2_nand2_1] \
    [lrepeat 2 sg13g2_nor2_1] [lrepeat 2 sg13g2_a21oi_1] [lrepeat 2 sg13g2_or2_1] [lrepeat 2 sg13g2_mux2_1]]
set spare_control_gates [concat \
    [lrepeat 16 sg13g2_and2_1] [lrepeat 6 sg13g2_nor2_1] [lrepeat 6 sg13g2_inv_1] [lrepeat 4 sg13g2_nand2_1] \
    [lrepeat 4 sg13g2_or2_1] [lrepeat 2 sg13g2_a21oi_1] [lrepeat 2 sg13g2_mux2_1] sg13g2_xor2_1 sg13g2_buf_2]
set spare_control_flops 4

# A1 reserves: setup slack at the slow corner into the error registers and out of the derotated ones
set a1_error_reserve 0.6
set a1_derotated_reserve 0.3
# the sign-off level whose extraction the reserves are read on: the fast grade, at 7.407 ns
set reserve_level tdmd_135

# placement: reset trees
# Leaves take seven loads, one under the fanout limit, so that a respin can reset a spare flop from the
# nearest leaf. Buffers grow with the span of their level, and the top one drives across the die.
set reset_leaf_fanout 7
set reset_fanout 8
set reset_tree_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set reset_tree_root_cell sg13g2_buf_16
set reset_tree_slew 0.3

# clock trees
# IHP's Liberty caps every net at a fanout of 8, clock nets too, so a leaf cluster drives eight sinks at most.
# At 160 um between buffers clk_dmd took 957 buffers in 19 levels and 2.0 ns of latency, at 300 um 569
# buffers and 1.4 ns. With the register groups behind clock gates the tree builder balances every register
# against the branches below the gates, and at 300 um the tree grew to 11 levels and 1.70 ns at the slow
# corner, where release 1.0 had 9 levels and 1.36 ns (estimates after the tree stage). At 500 um it takes
# 9 levels and 1.47 ns (run r14). The skew bound keeps the routed tree within the 0.2 ns that the layout
# targets allow; at 0.25 it came out at 0.21 ns. On the layout of the fast grade, whose SRAMs are no sinks of the
# tree, 500 um gave 0.218 ns of skew and moved the mean arrival +0.124 ns from release 1.0's at the slow corner,
# and 700 um 0.157 ns and +0.026 ns (run r19).
set cts_cluster_size 8
set cts_buffer_distance 700.0
set cts_max_skew 0.15
set cts_tiny_buffer sg13g2_buf_4
# The tree builder's own pick for the root, a two-fold buffer, put 0.15 ns on every register's clock.
set cts_root_buffer sg13g2_buf_8

# clock trees: early SRAM clock
# At 7.407 ns the read path from an SRAM to the register beside it is 0.24 ns short at the slow corner (run r18).
# With 5% OCV on each side of the SRAMs' own branch and a margin, their clock leads the registers' mean arrival
# by at least 0.4 ns there. A buffer drives each datapath's SRAM clock pins, the weakest of these that reaches
# the offset from its tap.
set sram_clock_offset 0.40
set sram_clock_buffer_cells {sg13g2_buf_8 sg13g2_buf_16}
set clock_gate_cell sg13g2_slgcp_1

# repair after the tree
# Hold into the SRAMs needed 0.1 ns of margin at the fast corner, and the same margin serves the registers.
# Sign-off extracts the slow corner at its largest RC, which read a die-wide enable net 9% over its slew
# limit where the flow's extraction had it within. With 20% in hand, a slew buffer on the 1,217 um outline
# still drove 310 fF against 300 at sign-off, so slew and load keep 30%.
set setup_margin 0.0
set hold_margin 0.1
set slew_margin 30
set cap_margin 30

# routing
# Less capacity on the lower layers keeps detailed routing out of crowded Metal2 and Metal3; a flat 0.2
# took twice as long on IHP blocks of this size.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_seed 0

# design
# The derivative with four 1024x32 SRAMs changes some of these in a file of its own, which make names.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne "flow/settings.tcl"} {
    source $::env(FLOW_SETTINGS)
}

# respin A2: the overlay gate's nets are routed on Metal2 and Metal3 alone, since every metal or via layer that
# changes from A1 is another mask to buy; pins are reached through Metal1 as the router needs
set a2_signal_layers Metal2-Metal3
