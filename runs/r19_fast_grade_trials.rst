r19: the new RTL and flow through routing at 7.407 ns
=====================================================

Run r18 gave the reasons for the RTL and flow changes of the fast grade. Each
trial here went through synthesis, placement, the clock trees and routing at
7.407 ns (about four minutes a trial at eight threads) and was judged by the
flow's own timing on its global routes, the A1 reserve report and the rows'
utilization. The figures below are the flow's, not sign-off's.

Trials
======

=== ================================================ ======== ========= ====== =========== ============
#   change                                           WNS (ns) A1 error  rows   hold bufs   mean arrival
                                                              reserve          at the tree slow, moved
=== ================================================ ======== ========= ====== =========== ============
1   L2 as sums of carry bits, estimators as one      -0.196   +0.313    53.2%  339         -
    sum each, synthesis at 7.407 ns
2   + early SRAM clock, carry-save rows in L2        +0.205   +0.507    52.9%  151         -
3   + both L2 sums kept whole                        +0.218   +0.596    53.0%  202         -
4   + offset registered a cycle ahead                +0.185   +0.318    53.4%  -           -
5   + reserves as constraints of synthesis and       +0.253   +0.814    53.4%  -           -
    repair
6   as 5 without the offset register                 +0.196   +0.885    53.0%  -           -
7   as 6, synthesis at 8.51 ns                       +0.160   +1.011    52.7%  145         +0.257
8   as 7, root of the tree an ``sg13g2_buf_8``       +0.187   +0.897    53.2%  -           +0.047
9   as 8, one tie cell for eight SRAM pins           +0.228   +0.945    52.6%  -           +0.076
10  as 9, the RTL as committed                       +0.175   +0.913    52.3%  -           +0.124
11  as 10, tree buffers up to 700 um apart           +0.233   +0.941    52.6%  -           +0.026
=== ================================================ ======== ========= ====== =========== ============

The A1 error reserve is the slack into the error registers at the full
period. The mean arrival is ``make clock-latency`` against release 1.0 on the
flow's own extraction.

What each trial showed
======================

Trial 1 left the SRAM read as the only failing group (128 endpoints), and
the path into the error register still ran the overlay decision into an
adder. Synthesis had shared one carry network between zI - S and zI + S and
put the choice in front of it. The carry-save rows of trial 2 did not stop
that, and keeping both sums whole (trial 3) did.

The offset of trial 4, selected in L1 and registered for L2, took the 4:1
select off the path, but synthesis then built the final adder as a ripple
chain: it knows the period and not A1's reserve, and with the select gone
it saw time to spare. Trial 5 gives synthesis and timing repair the reserves
as maximum delays, and the path came to +0.81 ns. Without the offset
register the reserve held as well (+0.89 ns) on 30 fewer flip-flops, so the
register was dropped.

The rows stayed over 53%. Against release 1.1 the cells of trial 6 had about
6,000 um2 more: 2,600 in the clock tree, whose builder took twice as many
``sg13g2_buf_8``, and about 5,000 in repair buffers and rebuilt logic for
the shorter period, less 2,700 of hold buffers that the early SRAM clock
freed. Synthesis at 8.51 ns (trial 7) saved about 4,000 um2 of its own area
and left the rest to repair, but the tree's mean arrival moved +0.26 ns: the
tree builder had put an ``sg13g2_buf_2`` at the root, 0.15 ns slower than
release 1.1's ``sg13g2_buf_8``, and the port saw more load. Naming the root
cell (trial 8) brought the move back to +0.05 ns.

These were tried as well and dropped: setup repair on failing paths alone
(the area moved from rebuilt logic to buffers, rows unchanged),
``sg13g2_buf_4`` for every leaf of the tree (rows -0.1%, skew 0.202 ns over
the bound), a recovery of area from paths with slack (the repair changed no
cell), a hold margin of 0.05 ns (250 um2), and the SRAMs left as sinks of the
tree and moved to their tap afterwards (mean arrival +0.23 ns, skew 0.215 ns).
Repeated trials of one setting moved the rows by up to 0.3%, so no single
setting was kept for less than that.

The cells that decided it stood at the SRAMs: every constant pin (byte mask,
BIST port, A_DLY) had a tie cell of its own, 891 cells and 0.7% of the rows,
which repair adds as it splits the two ties of the synthesized netlist.
Trial 9 joins the ties of up to eight neighbouring pins, 120 cells in all,
and keeps repair off those nets. The rows came back to 52.6%.

Trial 10 is the committed RTL (commit 983d347 and the flow of b3baeab); its
layout rebuilt twice gave the same netlist and figures, and A1's ECO on it
used 142 spares with no router or antenna violation. Its tree failed the own
checks, though: the mean arrival moved +0.124 ns at the slow corner, and the
skew over the registers was 0.218 ns against the bound of 0.20 ns. The root
stood 0.38 mm from the ``clk_dmd`` pin, at the centre of its loads, where
release 1.1's builder had put it beside the pin, and the chip's driver
charged that wire (0.107 ns at the port against 0.034 ns). Three changes were
each tried from the same placement:

================================================ ========= ============= ======
tree                                             skew (ns) mean arrival  rows
                                                           slow, moved
================================================ ========= ============= ======
skew bound of the tree builder 0.10 ns           0.115     -             53.1%
root an ``sg13g2_buf_16``                        0.169     +0.144        52.3%
root moved beside the pin after the tree         0.222     -             52.4%
buffers up to 700 um apart                       0.157     +0.026        52.6%
================================================ ========= ============= ======

With buffers up to 700 um apart the trunk has one level less (8) and 636
buffers, the SRAM lead is 0.417 to 0.426 ns at the slow corner, and every
figure of the own checks passes. That is trial 11, the layout that run r20
signs off.

Not checked in these trials: sign-off's timing, power and the physical
checks, which run r20 gives for the layout of trial 10.
