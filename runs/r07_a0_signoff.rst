r07: A0 signed off again on the 1,217 um outline
================================================

After the A1 trial (run r06) the spare groups were resized and placed after
timing-driven placement, and the outline was made 1,217 um high. A fresh
clone of commit 9be7c4b, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record``. The flow rebuilt every stage to the
GDS in about three minutes, the own checks passed, and the whole sign-off
passed in both modes:

::

    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        42 of 42 items passed, 131 s
    PASS  lvs          10 of 10 items passed, 601 s
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    into u_datapath*.u_strip_loop.error_q*           1.035     0.600  PASS
    out of u_datapath*.u_derotator.derotated_*       1.035     0.300  PASS

    PASS  utilization                          52.9% (459274 of 868297 um2 of rows, target 53.0%)
    PASS  clock skew clk_dmd                   0.114 ns, at most 0.20

Two runs before this one failed and were stopped. With the chains stitched
after the port buffers, seven scan ports met logic with no buffer between
(``port_buffers`` of the electrical check); the stitch now gives such a port
its own buffer. The next layout had a slew buffer driving 310 fF against
300 fF and two SRAM address pins 1.6% over their slew limit at sign-off's
largest RC, so repair now keeps 30% of slew and load in hand, where it kept
20%. A run with the port buffers named like their nets stopped in the netlist
reader, and the buffers were renamed.

=================================== ============= =============
figure                              r04           r07
=================================== ============= =============
bounding box (um)                   1,760 x 1,240 1,760 x 1,217
rows used                           51.1%         52.9%
setup, func slow (ns)               +0.769        +0.867
hold, func fast (ns)                +0.028        +0.069
setup, shift (ns)                   +1.598        +1.674
A1 reserves (ns)                    +1.060        +1.035
cell area (um2)                     458,695       459,274
wire length (um)                    1,377,940     1,339,000
power, workload (mW)                31.8          31.4
static drop, VDD (block's share)    0.05%         0.045%
spare cells                         2.04%         2.15%
clk_dmd skew, own check (ns)        0.183 [*]_    0.114
=================================== ============= =============

.. [*] without wire delay (see run r06)

A second clean clone, of commit d750ee8, ran ``make signoff`` without
``--record``. It rebuilt the same layout (the same slack, area, wire length
and power to the last digit), and the record check compared its figures
with ``runs/signoff.csv``: ``SIGNOFF PASS tdmd: 30 passed``. A third, of
commit 8f6bceb, gave the same, and ``make signoff`` ended with exit code 0.

Not judged by this run: the inside of the SRAM macros in DRC and LVS, metal
density, and the chip's share of the IR drop.
