# tdmd stepping B0 of the standard block: the settings that differ from the standard block's

# A1's reserves are in the RTL
set reserve_sdc ""

# placement: spares
# A1's loop groups go, since B0's RTL holds their changes.
set spare_derotated_gates {}
set spare_error_gates {}

# Eight pclk flops and some forty gates beside control and the register file, for changes to the registers
set spare_control_flops 8

# The first placement grows by about 9% to the routed layout (A0 and B0 alike), so the share is taken of that
# area grown by 12%, which leaves the spares just over 2% of the routed cells.
set spare_area_growth 1.12
set spare_control_gates [concat \
    [lrepeat 10 sg13g2_and2_1] [lrepeat 6 sg13g2_mux2_1] [lrepeat 6 sg13g2_nor2_1] [lrepeat 6 sg13g2_inv_1] \
    [lrepeat 4 sg13g2_nand2_1] [lrepeat 4 sg13g2_or2_1] [lrepeat 2 sg13g2_a21oi_1] sg13g2_xor2_1 sg13g2_buf_2]

# A gate on D of a register costs some 0.15 ns and 0.3 ns for each 100 um between the register and the spare,
# since the register's own driver then drives the wire out to the spare (A0's routed layout at 7.407 ns, run
# r31). Gates therefore stand on a lattice of their own that leaves no register farther than 110 um from a point
# in Manhattan measure, and in clusters among the registers of the paths with less than 0.5 ns. The flops keep
# A0's 180 um grid, which leaves every register within 130 um of one. A cluster of two to four gates would take
# a tie cell of its own, so its inputs take the tie of a group up to 60 um away where that has room; with a tie
# each, the ties alone took 2,200 um2 and the rows reached 53.0%.
set spare_tie_share_reach 60.0
set spare_gate_reach 110.0
set spare_grid_gates {sg13g2_and2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_buf_2 sg13g2_or2_1 \
    sg13g2_a21oi_1 sg13g2_xor2_1}
# Neighbouring registers of one group compete for a cluster, as the same bit of a datapath's four carriers does,
# so the SRAM read and derotated registers get two of each kind. The estimators' tightest registers are the lock
# bits, beside the amplitude and noise of each carrier. The demapper, with A2's gate in front of its overlay
# register, came out between 0.27 and 0.5 ns from one placement to the next (run r32), so it keeps clusters too.
# Of nine layouts this mix alone met the bound on the mean clock arrival, the skew and the rows' 53% together;
# the budget then leaves the lattice AND2, MUX2 and inverters (run r32).
set spare_register_clusters [list \
    [list sram_read  "u_datapath*.u_diversity.read_word_q*" 60.0 {sg13g2_and2_1 sg13g2_and2_1 sg13g2_mux2_1 sg13g2_mux2_1}] \
    [list derotated  "u_datapath*.u_derotator.derotated_*" 80.0 {sg13g2_and2_1 sg13g2_and2_1 sg13g2_mux2_1 sg13g2_mux2_1}] \
    [list phase      "u_datapath*.u_nco.g_context*.phase_q*" 80.0 {sg13g2_and2_1 sg13g2_mux2_1}] \
    [list estimator  "u_datapath*.u_estimator.g_update*" 60.0 {sg13g2_and2_1 sg13g2_mux2_1}] \
    [list demapper   "u_datapath*.u_demapper.*" 80.0 {sg13g2_and2_1 sg13g2_mux2_1}]]

# clock trees
# Left to its own choice, the tree builder put inverters and one-fold buffers on B0's gated branches, which gave
# them a level more and moved the mean arrival 0.114 ns from release 1.0's at the slow corner (run r32).
set cts_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# repair after the tree
# A gate on D costs 0.15 to 0.2 ns before any wire, and without A1's reserves repair left L1, L3, the estimators
# and the demapper with 0.1 to 0.29 ns at 7.407 ns (run r32), so it works for a margin of 0.2 ns. At 0.15 ns it
# left L1 at 0.135 ns.
set setup_margin 0.2

# The tree builder gave one B0 buffer leaves on both sides of an SRAM, whose wire went round it (2,056 um), and
# those registers arrived 0.15 ns after the rest (run r38), so such branches are split.
set cts_split_at_srams 1
