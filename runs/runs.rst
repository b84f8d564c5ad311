Runs
====

One row a run that decided something. Slack is setup at the slow corner;
hold is at the fast corner once the clock trees exist.

===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================
run   stage        WNS (ns)  TNS (ns) hold     overflow  DRC        cells  area (um2)     record
===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================
r01   synthesis    -0.85     -        -        -         -          25,592 1,002,196      widths 10 to 14, r01_width
r02a  placement    +0.737    0        -        none      -          23,425 407,900 cells  first outline, r02_placement
r02b  placement    +0.800    0        -        none      -          25,592 432,300 cells  derived outline, r02_placement
r03a  sign-off     +0.845    0        +0.059   none      0          -      462,240 cells  spares short, r03_first_signoff
r03b  sign-off     +0.769    0        +0.028   none      0          30,399 458,695 cells  29 checks pass, r03_first_signoff
r04   sign-off     +0.769    0        +0.028   none      0          30,399 458,695 cells  SIGNOFF PASS, r04_release_signoff
r05b  route        +0.720    0        +0.057   none      0          -      459,232 cells  1,217 um outline, r05_outline_trial
r06a  A1 route     -0.423    -0.851   +0.033   none      0          -      458,695 cells  A1 on the r04 layout, r06_a1_trial
r06b  A1 route     +0.532    0        +0.072   none      0          -      460,072 cells  A1 on resized spares, r06_a1_trial
r07   sign-off     +0.867    0        +0.069   none      0          30,575 459,274 cells  A0 SIGNOFF PASS, r07_a0_signoff
r08   sign-off     +0.867    0        +0.069   none      0          30,575 459,274 cells  A1 SIGNOFF PASS, r08_a1_signoff
r09   IR drop      -         -        -        -         -          -      -              IR 0.099% at 0.5, r09_ir
r10   sign-off     +0.813    0        +0.078   none      0          30,731 458,709 cells  A0 reset trees, r10_reset_trees
r11   sign-off     +0.754    0        +0.078   none      0          30,731 458,709 cells  A1 in two steps, r11_a1_steps
r12   release      +0.754    0        +0.078   none      0          30,731 458,709 cells  A0, A1 --release, r12_release
r13   power        -         -        -        -         -          -      -              1.0 by group, r13_power_analysis
r14   power        +0.763    0        +0.067   none      0          -      -              gated trial, r14_gated_trial
r15   sign-off     +0.864    0        +0.057   none      0          30,099 456,654 cells  A0 1.1 PASS, r15_a0_signoff
r16   sign-off     +0.733    0        +0.057   none      0          30,099 456,654 cells  A1 1.1 PASS, r16_a1_signoff
r17   release      +0.733    0        +0.057   none      0          30,099 456,654 cells  1.1 --release, r17_release
r18   timing 7.407 -0.239    -12.52   +0.057   -         -          -      456,654 cells  1.1 at 135 MHz, r18_fast_grade_timing
r19   route 7.407  (flow)    0        (flow)   none      0          -      456,305 cells  trials, r19_fast_grade_trials
                   +0.233             +0.083
r20   sign-off     +0.231    0        +0.079   none      0          29,836 456,305 cells  A0 1.2 both grades, r20_a0_signoff
r21   sign-off     +0.230    0        +0.079   none      0          29,836 456,305 cells  A1 1.2 both grades, r21_a1_signoff
r22   release      +0.230    0        +0.079   none      0          29,836 456,305 cells  1.2 --release, r22_release
r23   identity     -         -        -        -         -          -      -              1.2 unchanged, r23_standard_identity
r24   placement    +0.288    0        -        none      -          27,801 430,936 cells  derivative trial, r24_derivative_trial
r25   sign-off     +0.633    0        +0.066   none      0          28,655 447,480 cells  derivative A0 PASS, r25_derivative_signoff
r26   sign-off     +0.633    0        +0.066   none      0          28,655 447,480 cells  derivative A1 PASS, r26_derivative_a1_signoff
r27   release      +0.230    0        +0.066   none      0          -      -              1.3 --release, r27_release
r28a  A2 route     -0.071    -0.152   +0.077   none      0          -      456,305 cells  A2 gate on D, r28_a2_trial
r28b  A2 route     +0.233    0        +0.077   none      0          -      456,305 cells  A2 in scan mux, r28_a2_trial
r29   sign-off     +0.230    0        +0.066   none      0          -      -              A2 PASS, r29_a2_signoff
r30   release      +0.230    0        +0.066   none      0          -      -              1.4 --release, r30_release
r31   spare trial  -0.347    -        +0.077   none      0          -      456,305 cells  A0 grid, AND2 on D, r31_spare_trial_a0
r32a  B0 route     +0.061    0        -        none      0          25,155 461,006 cells  first B0 layout, r32_b0_layout
r32b  B0 route     +0.163    0        +0.072   none      0          25,155 457,895 cells  B0's layout 7, r32_b0_layout
r32c  spare trial  -0.112    -        +0.072   none      0          -      457,895 cells  B0 grid, AND2 on D, r32_b0_layout
r33   sign-off     +0.633    0        +0.066   none      0          -      -              derivative A2 on Via1-Metal4, r33_derivative_a2_layers
r34   sign-off     +0.194    0        +0.082   none      0          -      -              B0 PASS both grades, r34_b0_signoff
r35   release      +0.194    0        +0.066   none      0          -      -              1.5 --release, r35_release
r36   CI           -         -        -        -         -          -      -              CI 14.6 min, r36_ci
r37   release      +0.194    0        +0.066   none      0          -      -              1.5 --release, r37_release
r38   B0 route     +0.183    0        +0.084   none      0          -      457,931 cells  pclk spares, r38_spare_reach
r39   sign-off     +0.209    0        +0.066   none      0          -      -              11 levels, r39_signoff
r40   release      +0.209    0        +0.066   none      0          -      -              1.5.1 --release, r40_release
===== ============ ========= ======== ======== ========= ========== ====== ============== ==========================

Synthesis slack is the synthesizer's ideal-clock estimate before placement
and repair. A1 rows are the respin's routed ECO on A0's layout, with the
flow's own timing for r06. Sign-off rows take the command's own figures, at the slow corner
for setup and the fast corner for hold, with cells counted as placed (fill
aside). The IR row gives the larger rail's static drop of the routed A0 at 0.5
toggles per ``clk_dmd`` period, the block's share of the 3%. The release row
gives the lower slack of A0 and A1. The power rows (r13, r14) give the flow's
own slack of the layout whose power they measured, r14 on its 300 um tree.
From r18 on, slack is at 7.407 ns, the fast grade; the standard grade's
figures of r20 and r21 are in their records. Rows r24 to r26 are the
derivative with four 1024x32 SRAMs at 8.51 ns, its only grade, r24 with
ideal clocks at placement. The release row r27 gives the lowest slack and
hold over all six levels. Rows r28 are the flow's own timing of A2 on the
standard block's A1 layout at 7.407 ns, the first gate form and the adopted
one; row r29 gives the lowest slack and hold over the three A2 levels, and
the release row r30 over all nine. Rows r31 and r32c give the worst slack
after a spare AND2 is put on D of the tight groups' registers at 7.407 ns,
on A0's and B0's layouts; rows r32 are B0's flow at 7.407 ns. The release row
r35 gives the lowest slack and hold over all eleven levels. Row r36 is CI
on a clean clone, timed with nothing else running, and r37 the release run
of release 1.5's final commit, with the same figures as r35. Row r38 is the
flow's own timing of B0's new layout at 7.407 ns (layout e of its record),
r39 gives the lowest slack and hold over all eleven levels, and r40 is the
release run of release 1.5.1's commit, with the same figures.
