r12: release 1.0 from a clean checkout
======================================

A fresh clone of commit 2eb2148, with an empty build folder, ran
``make all`` (the flow to GDS, A1 by ECO, both hand-off packages and the
static IR analysis), ``make handoff-check``, then
``make signoff SIGNOFF_FLAGS=--release``, which runs the own checks, the
whole sign-off of A0, the A1 reserves, A1's own checks (XOR, both step
proofs, scan shift) and the whole sign-off of A1, and last every target that
must fail on a bad input. ``--release`` leaves nothing open, and the record
check compared every main figure with the committed records of runs r10 and
r11:

::

    SIGNOFF PASS tdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       16 of 16 items passed
    PASS  goals        2 of 2 items passed
    PASS hand-off package (0 failed)
    PASS: 0 layers or checks differ
    EQUIVALENCE PASS      (A1 after the erasure step, against the RTL with the erasure alone)
    EQUIVALENCE PASS      (A1 against the RTL with both changes)
    SCAN SHIFT PASS: 8 chains, 3 patterns each

The routed DEFs of A0 and A1 are byte for byte those of runs r10 and r11, and
A1's LEF is byte for byte A0's. The static IR analysis gave the figures of run r10 again
(0.103% on VDD, 0.082% on VSS). ``make all`` took 3.2 minutes and
``make signoff`` 28.5 minutes.

A first clean clone, of commit 139ed71, gave the same verdicts, but its
``make scan-sim-bad`` stopped before the inverted-output case. The chains'
port buffers drive a net of their own, which the netlist joins to
``scan_out[3]`` by an assign, so the substitution found no buffer on the port
and the copy equalled the netlist. Commit 2eb2148 follows the assign, and
the case now fails with the other polarity as it must.

Findings of the release review
------------------------------

================================ ========================================== =========================
finding                          fix                                        run
================================ ========================================== =========================
limits held the old outline and  copied again: the die area is a goal       r12 (lock, goals)
size                             (2,142,000 um2), the planned size 25,000
hand-off package held only the   ``make handoff`` and ``make a1-handoff``   r12 (hand-off check and
views                            deliver GDS, DEF, database, spare map,     its bad inputs)
                                 corner SPEFs, views, XOR report, each read
                                 back
IR share given to the chip       vectorless ``make ir`` at 0.5 toggles a    r09, r10
rested on the workload           cycle: 0.103% and 0.082%; the chip may use
                                 2.8%; the place-stage 2.07% explained
reset reached its registers      a buffer tree from each synchronizer:      r10
through 16 chained buffers       5 deep, recovery +2.28 to +5.58 ns
fast view timed at nominal RC    each view on its corner's RC; early arcs   r10 layout
                                 of the fast view 6 to 67 ps earlier
twelve symbol pins beside        51 notch pins packed below the SRAM        r10
``u_sram3``                      group's halo; no congested gcell left in
                                 the strip
both A1 changes in one patch     a patch set and a proof for each change,   r11, r12
and one proof                    the ECO in the same two steps
figures disagreed between        review table, specification and README     this run
documents                        take the figures of r07, r10 and r11
================================ ========================================== =========================

The work found three faults of its own, each mended before the figures
above were taken: tree nets named like their buffers, which the sign-off's
netlist reader refused (r10); the dont_touch of the reset trees, which barred
A1's spare flops from their leaf (r10); and A1's compares, which gave one
derotated register nine loads on the new layout (r11).

==================================== ================= =================
figure                               A0                A1
==================================== ================= =================
setup, slow corner                   +0.813 ns         +0.754 ns
hold, fast corner                    +0.078 ns         +0.078 ns
cell area                            458,709 um2       458,709 um2
wire length                          1,339,157 um      1,351,214 um
power, workload                      31.12 mW          31.10 mW
static drop, workload                0.047%            0.047%
die area (bounding box)              2,141,812 um2     the same
logic cells                          24,674            24,693
==================================== ================= =================

Not judged by this run: the inside of the SRAM macros in DRC and LVS, metal
density, current density, the slow view's move to max RC, and a set and a
clear of a lock-loss flag in the same ``pclk`` cycle, which only the model's
self-test covers.
