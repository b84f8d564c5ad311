r31: a gate on D from A0's spare grid
=====================================

A2's trial (r28) lost 0.31 ns with an AND2 or MUX2 95 to 110 um from the
overlay registers, so before B0's spares were laid out we measured what
A0's grid gives an unforeseen change at the fast grade. ``make
trial-gate-on-d`` (``flow/trial_gate_on_d.tcl``) reads A0's routed database
at 7.407 ns, takes the four worst registers of every path group with less
than 0.5 ns, and puts the nearest free spare AND2 on D of each (the data on
A, B on a spare tie-high net), or in a run of its own the nearest MUX2 (the
data on A0, the select left on its tie low). It routes the touched nets as
A2's ECO does, extracts them, and times the registers again. A spare is
taken once, so neighbouring registers of one group spread over several
points, as a change to a whole word would. ``make spare-distance``
(``scripts/spare_distance.tcl``) gives every register's distance to the
nearest spare of each kind. Distances are Manhattan, centre to centre.
Setup is at the slow corner and hold at the fast one, on the flow's own
extraction.

Results
-------

The router left no violation, antenna fault or wiring fault in either run
(65 and 53 nets routed again). Worst slack of each group before, and after
the insertion, with the distance to the farthest spare taken:

================= ======== ===================== =====================
group             before   AND2: after, farthest MUX2: after, farthest
================= ======== ===================== =====================
SRAM read         +0.233   -0.191 ns, 142 um     -0.513 ns, 357 um
L1 derotator      +0.282   -0.051 ns, 83 um      -0.092 ns, 88 um
L3 loop filter    +0.319   -0.347 ns, 179 um     -0.548 ns, 226 um
estimators        +0.378   -0.324 ns, 168 um     -0.885 ns, 203 um
demapper          +0.449   +0.035 ns, 124 um     -0.309 ns, 213 um
================= ======== ===================== =====================

::

    AND2: samples 20, lost_ns = 0.043 + 0.387 per 100 um of register-to-spare distance
    MUX2: samples 20, lost_ns = 0.327 + 0.246 per 100 um of register-to-spare distance
    func_slow setup wns      0.233 -> -0.347 (AND2), -0.885 (MUX2)
    func_fast hold wns       0.076 -> 0.077

Hold improved at every register, by 0.1 to 0.3 ns. Larger samples (62 AND2
and 58 MUX2 insertions, in the trial's own folder) gave the gate alone 0.13
to 0.17 ns, and 0.28 ns (AND2) and 0.32 ns (MUX2) for each 100 um as a
median, 0.35 and 0.59 at the 90th percentile. The cost of the wire is that
of the register's own driver, mostly a one-fold cell, driving the detour to
the spare: the ``xnor2_1`` in front of ``amplitude_q[22]`` went from 14 fF
and 0.25 ns to 90 fF and 0.97 ns with a MUX2 146 um away.

Distances on A0
---------------

==================== ====== ========== ========== ==========
spare                count  median     95th       worst
==================== ====== ========== ========== ==========
AND2                 144    73.9 um    139.2 um   176.5 um
MUX2                 50     76.9 um    141.7 um   179.3 um
other gate kinds     575    72 to 78   137 to 143 176 to 180
flop, ``clk_dmd``    40     82.5 um    147.4 um   175.7 um
flop, ``pclk``       4      120.0 um   202.2 um   237.5 um
==================== ====== ========== ========== ==========

Every register has a spare flop within 150 um (129.3 um at worst, straight
line), but nine ``pclk`` registers of the crossing unit have none of their
own clock within 150 um, since A0 put its four ``pclk`` flops in one group.

What it decided
---------------

A spare keeps a register's slack only where the slack pays for the gate and
its wire: at 0.3 ns for 100 um, the SRAM read registers need a spare within
30 to 50 um, L1 within 45 um, L3 within 55 um, the estimators within 70 um
and the demapper within 90 um. A0's square grid of 180 um leaves half the
registers farther than 74 um from any kind, so the pitch alone cannot reach
this with 2% of the area. B0 therefore puts its gates on a lattice that
leaves no register more than about 100 um from a point, and in clusters
among the registers of the tight groups, and keeps the 180 um grid for its
flops (run r32).

Not run: routing the change above Metal3 (the trial routes as A2's ECO
does), sign-off's extraction, and any change that needs more than one gate.
