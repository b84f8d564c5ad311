r04: sign-off from a clean checkout
===================================

A fresh clone of commit 97c8c1b (RTL freeze), with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--record``. The flow rebuilt synthesis,
floorplan, grid, placement with spares and stitching, clock trees, routing
and the GDS in about three minutes, the own checks passed, and the whole
sign-off in both modes passed:

::

    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed, 565 s
    PASS  drc          3 of 3 items passed, 1440 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    into u_datapath*.u_strip_loop.error_q*           1.060     0.600  PASS
    out of u_datapath*.u_derotator.derotated_*       1.060     0.300  PASS

The layout came out identical to r03b (the same slack to the picosecond, the
same cell area and wire length), so the flow repeats exactly at its pinned
thread count. ``runs/signoff.csv`` holds the recorded figures: setup
+0.769 ns, hold +0.028 ns, 458,695 um2 of cells, 1,377,940 um of wire,
31.8 mW.

Not judged by this run: the A1 respin, which has not been tried on the A0
database yet, the inside of the SRAM macros in DRC and LVS, metal density,
and the chip's share of the IR drop.
