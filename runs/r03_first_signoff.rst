r03: first whole pass to GDS and sign-off
=========================================

The placed design of r02b went through spares, clock trees, repair,
routing, fill and the GDS merge (``make gds``), and then through the whole
sign-off command in both modes and the project's own checks
(``make signoff``). Two layouts were judged.

r03a
----

The first routed layout passed 29 of the command's checks. Two things
failed:

* ``record``: ``runs/signoff.csv has no row for tdmd: run once with
  --record, and commit it``. No recording run had been made.
* the own target check: ``FAIL spare area 1.74% of the standard-cell area
  (570 cells, 8065 um2), at least 2%``. The spares had been sized at 2% of
  the placed area, and the clock trees and hold buffers grew the area by 4%
  after they were placed.

A clock-tree trial before r03a also read 0.204 ns of skew on ``clk_dmd``
against the 0.20 ns that the stage budget leaves (specification, *Clock
trees*); r03a itself read 0.142 ns.

The fixes were to size the spares against the expected routed area (16%
growth after placement) and to bound the tree builder's skew at 0.15 ns
instead of 0.25 ns.

r03b
----

================================== ============ ============
figure                             r03a         r03b
================================== ============ ============
setup slack, func slow (ns)        +0.845       +0.769
hold slack, func fast (ns)         +0.059       +0.028
setup slack, shift slow (ns)       -            +1.598
A1 reserve into error register     +0.942       +1.060
clock skew clk_dmd, own check (ns) 0.142        0.183
spare area, own check              1.74%        2.04%
spare flop reach                   131.6 um     131.1 um
cell area (um2)                    462,240      458,695
row utilization                    51.5%        51.1%
router violations, DRC             0, 0         0, 0
power, workload (mW)               33.2         31.8
================================== ============ ============

Excerpt of the sign-off report of r03b (``build/signoff/tdmd.log``)::

    PASS  slack        42 of 42 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 226 s
    PASS  gatesim      16 of 16 items passed, 236 s
    PASS  power        4 of 4 items passed, 426 s
    PASS  routing      6 of 6 items passed, 442 s
    PASS  ir           2 of 2 items passed, 500 s
    PASS  rtl          7 of 7 items passed, 702 s
    PASS  lvs          10 of 10 items passed, 722 s
    PASS  drc          3 of 3 items passed, 1682 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tdmd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

and of the own checks::

    SCAN SHIFT PASS: 8 chains, 3 patterns each
    XCHECK PASS
    PASS  utilization        51.1% (458695 of 898012 um2 of rows, target 53.0%)
    PASS  spare area         2.04% of the standard-cell area (726 cells, 9360 um2), at least 2%
    PASS  spare flop within 150 um   48 spare flops, farthest 131.1 um
    PASS  clock skew clk_dmd 0.183 ns, at most 0.20

The own check's skew figures here were taken without wire delay; run r06
found and fixed that.

What these runs leave out or estimate: the static IR drop (0.05%) is fed
over all 38 TopMetal1 pin shapes of each rail, so it is the block's own
share only and the chip's grid adds its own. DRC does not look inside the
SRAM macros, and density was not checked. The ``rtl`` check rests 508 of
10,944 compare points (the demapper's products) on random cycles. Hold into
the SRAM address pins is the thinnest margin at +0.028 ns at the fast
corner. The utilization of 51.1% is under the 53% target because the clock
trees and repair grew the area by 6% rather than the 18% allowed.
