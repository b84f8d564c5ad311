r15: A0 of release 1.1 signed off
==================================

The gated RTL with its data masks (commit f44e1b6) went through the whole
flow with the clock tree's buffers up to 500 um apart (commit 83f78e7), and
``make signoff SIGNOFF_FLAGS=--record`` ran the project's own checks and
sign-off of A0 on it, working tree at commit 101b3c4. Every check passed, and
the run recorded its figures in ``runs/signoff.csv``:

::

    PASS  antenna      1 of 1 items passed, 64 s
    PASS  slack        42 of 42 items passed, 95 s
    PASS  clocks       16 of 16 items passed, 181 s
    PASS  gatesim      16 of 16 items passed, 216 s
    PASS  mutants      2 of 2 items passed, 238 s
    PASS  power        4 of 4 items passed, 342 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=4.5665e+05 ... power_mw=24.697 period_ns=8.51 setup_slack_ns=0.86445 hold_slack_ns=0.056542 ...
    SIGNOFF PASS tdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals item reads ``power_mw: 24.697 (at most 26.5)``. The own checks
passed as well: the scan shift through all eight chains, the four-state
simulation after reset, the targets that sign-off does not measure, the
clock latency against release 1.0, and the proof of the placed netlist
against the RTL (``EQUIVALENCE PASS``).

=================================== ============= ============= ============
figure                              1.0 (r10)     r14 (300 um)  r15
=================================== ============= ============= ============
power at the workload (mW)          31.12         25.61         24.70
flip-flops (mW)                     14.56         9.29          9.30
clock tree and gates (mW)           5.45          5.15          4.26
setup, func slow (ns)               +0.813        (flow) +0.763 +0.864
hold, func fast (ns)                +0.078        (flow) +0.067 +0.057
cell area (um2)                     458,709       -             456,654
rows used                           52.8%         -             52.6%
clock gates                         33            157           157
``clk_dmd`` tree buffers, levels    643, 8 to 9   680, 9 to 11  669, 6 to 9
mean arrival moved, slow clk_dmd    -             +0.321 ns     -0.031 ns
skew, clk_dmd slow (own check)      0.127 ns      -             0.171 ns
spare area, farthest flop           2.15%, 131 um -             2.14%,
                                                                131.7 um
=================================== ============= ============= ============

The power by kind against release 1.0, from ``make power-compare`` on this
run's power check:

================================ ========= ========= ====== ====== ======
kind                             cells 1.0 cells 1.1 1.0    1.1    change
================================ ========= ========= ====== ====== ======
flip-flops                       3252      3252      14.557 9.297  -5.260
clock tree buffers and inverters 698       719       5.324  3.850  -1.474
clock gates                      33        157       0.126  0.410  +0.283
other logic                      64444     63497     8.047  8.076  +0.029
SRAMs                            8         8         3.064  3.064  -0.000
total                            68435     67633     31.118 24.697 -6.422
================================ ========= ========= ====== ====== ======

The tree from the ports fell from 4.77 to 3.17 mW, and the part below the
gates rose from 0.56 to 0.68 mW. From run r14 to this run the power fell by
another 0.9 mW, nearly all of it in the clock tree (4.74 to 3.85 mW), whose
buffers now stand up to 500 um apart: 31 fewer buffers, and fewer of them
above the gates, where they clock every cycle.

The worst setup path is the SRAM read into ``read_word_q``, as in 1.0. The
worst hold, +0.057 ns at the fast corner, is into an SRAM data pin from the
packing register, where 1.0 had +0.078 ns into an address pin. Every clock
gate's enable is timed against the gate's own setup and hold arcs in the
slack check. The A1 reserves hold with room (``make a1-reserve`` on
sign-off's extraction):

::

    into u_datapath*.u_strip_loop.error_q*           1.022     0.600  PASS
    out of u_datapath*.u_derotator.derotated_*       1.022     0.300  PASS

``make clock-latency`` passed all twelve items:

=========== ============= ============= ============= ============= ============= =============
clock       slow 1.0      slow 1.1      typ 1.0       typ 1.1       fast 1.0      fast 1.1
=========== ============= ============= ============= ============= ============= =============
``clk_dmd`` 1.248 ns      1.217 ns      0.773 ns      0.761 ns      0.511 ns      0.505 ns
``pclk``    0.844 ns      0.779 ns      0.530 ns      0.488 ns      0.361 ns      0.325 ns
=========== ============= ============= ============= ============= ============= =============

with a largest fanout of eight on every clock net, gate outputs included.

The mutants check passed with three survivors, which the bench cannot catch
from the ports:

* ``config_take_q`` inverted, in either datapath. The configuration stage
  then loads in every cycle but the one after a take, so a change reaches
  the datapath one cycle later. The bench applies a configuration write
  either before a send or as a live write, whose landing the testbench
  cases leave free over a window of symbols, so a cycle's delay changes no
  word that the bench checks.
* The clock of the finish gate of lane entry 8 inverted. The entry's overlay
  then loads half a cycle early, and only the soft-bit fields in a cycle
  with ``softK_valid`` low can show it, which the valid/ready rule leaves
  free and the bench does not read.

None was proved equal by sign-off's own analysis, so each stays a survivor,
listed in the README.
