======================
tdmd hand-off package
======================

``tdmd`` goes to the chip as a hardened block: an L-shaped die of 1,759.68 by
1,217.16 um (bounding box) with the upper-right quarter, the notch, left to the
chip's front end. ``make handoff`` writes A0's package below into
``build/handoff/`` from the routed database and the final files, and
``make handoff-check`` reads it back. ``make a1-handoff`` writes and checks
the package of the respin A1 in ``build/a1/handoff/``, and ``make a2-handoff``
that of the respin A2 in ``build/a2/handoff/``. The standard block's
layout and figures are those of release 1.2, which release 1.3 leaves
unchanged (run r23). The derivative with four 1024x32 SRAMs, on a smaller
L, has packages of its own (see *The derivative with four 1024x32 SRAMs*).

Integration
===========

Package
-------

Every file below is in every package unless the first column says
otherwise. A0's files come from A0's flow, A1's from A1's ECO on A0's routed
database and A2's from A2's ECO on A1's, so the source column gives the stage
for each.

=================================== ============================================ ==========================================
file                                contents                                     source
=================================== ============================================ ==========================================
``tdmd.gds``                        layout, with the cells' and SRAMs' own       GDS step of ``make gds`` (A0),
                                    layouts merged in                            ``make a1`` (A1) or ``make a2`` (A2),
                                                                                 a copy
``tdmd.def``                        routed DEF                                   route stage (A0) or ECO (respins), a
                                                                                 copy
``tdmd.odb`` (A0 only)              routed database, read by the router only     route stage, a copy
``tdmd.v``                          final netlist                                route stage or ECO, a copy
``tdmd.spef``                       extracted parasitics at nominal RC           route stage or ECO, a copy
``tdmd_rcmax.spef``                 the same with capacitance at max RC (x 1.12) ``make handoff``
``tdmd_rcmin.spef``                 the same with capacitance at min RC (x 0.88) ``make handoff``
``tdmd.lef``                        abstract: SIZE is the bounding box, the L on ``make handoff``, from the router's
                                    OVERLAP, pins with their shapes and antenna  abstract of the routed database
                                    values, obstructions over the L
``tdmd_slow.lib``                   timing view at slow 1.08 V 125 C, SRAM slow  ``make handoff``, on ``tdmd_rcmax.spef``
                                    1.08 V 125 C
``tdmd_typ.lib``                    timing view at typical 1.20 V 25 C, SRAM     ``make handoff``, on ``tdmd.spef``
                                    typical 1.20 V 25 C
``tdmd_fast.lib``                   timing view at fast 1.32 V -40 C, SRAM fast  ``make handoff``, on ``tdmd_rcmin.spef``
                                    1.32 V -55 C
``tdmd_func_117mhz_CORNER.sdc``     func constraints of the standard grade,      ``make handoff``, the func constraints at
                                    ``clk_dmd`` at 8.51 ns, one file for each    the grade's period on the final layout,
                                    CORNER (``slow``, ``typ``, ``fast``)         resolved at that corner
``tdmd_func_135mhz_CORNER.sdc``     func constraints of the fast grade,          the same, at 7.407 ns
                                    ``clk_dmd`` at 7.407 ns, one file for each
                                    corner (standard block only)
``tdmd_shift_CORNER.sdc``           shift constraints, one file for each corner  ``make handoff``, the shift constraints on
                                                                                 the final layout, resolved at that corner
``tdmd_spares.tsv`` (A0 only)       spare-cell map                               ``make handoff``, from the final DEF, the
                                                                                 placement stage's scan chain report and
                                                                                 A1's list of used spares (``make a1``)
``xor.rpt`` (respins)               every layer below Metal1 of the respin       ``make a1-xor`` or ``make a2-xor``, a
                                    against A0                                   copy
``tdmd_spares_used.tsv`` (respins)  the spares that the respin takes, each with  the respin's ECO, a copy
                                    its function
=================================== ============================================ ==========================================

The abstract starts from the router's own abstract of the routed database.
That one blocks the whole bounding box on every layer, the notch included, so
we replace its obstructions. Each layer that the block uses (Metal1 to Metal5
and TopMetal1) is blocked over the L, less every pin of that layer and one
minimum spacing round it. TopMetal2 carries no obstruction.

Each timing view is written in a session that has only its own corner loaded,
because with several corners loaded the fast view gets the slow
clock-to-output. The views come from the func constraints with the drivers
removed (``set_driving_cell`` names a cell of the slow library and would add
its delay to every arc), on the routed database with the parasitics of the
corner's RC.

Each constraint file stands alone and serves one mode, grade and corner.
The common constraints (margins, drivers and loads) are written into it and
nothing is sourced, so a plain timing session reads it in the package
folder after the kit's Liberty and the netlist (``read_liberty``,
``read_verilog``, ``link_design tdmd``, ``read_sdc``, then ``read_spef``).
The package no longer holds ``tdmd_common.sdc``. The clocks are propagated,
and the port budgets count from the clock pin of the register that sign-off
takes as nearest the mean arrival (see *Port budgets*). Sign-off picks that
register afresh at each corner, and on the release 1.2 layout, with the
route stage's extraction, the registers of the three corners differ by up to
5.3 ps on ``clk_dmd`` and 10.2 ps on ``pclk``. Each file therefore names the
register that sign-off takes at its own corner, and the chip reads the file
of the corner that it times.

RC corners
----------

Sign-off times the slow corner at max RC and the fast corner at min RC. It
extracts the layout once at nominal and writes each corner's SPEF with the
capacitance unit scaled, by 1.12 at the slow corner and 0.88 at the fast one,
so ground and coupling capacitance move together and resistance stays nominal.
Its timing checks note the two factors, and their slow and fast SPEFs differ
from the typical one in the ``*C_UNIT`` line alone (a run of
``signoff run --only timing`` on the layout of run r07, which passed all 8
checks with hold at +0.069 ns as in that run, and the whole sign-off of the
release 1.1 layout, run r15). We make the package's corner SPEFs from the
final SPEF in the same way. The slow view is timed on ``tdmd_rcmax.spef``, the
fast view on ``tdmd_rcmin.spef`` and the typical view on ``tdmd.spef``.

With the nominal SPEF at every corner, as the views were first made, the fast
view's early arcs came out too late for the chip's hold checks.
``make handoff-rc-shift`` writes a second fast view on the nominal SPEF and
compares the early arcs of the two, taking the first entry of each table
(fastest clock edge, least load or input slew), and gives the least, median
and greatest shift in ps. On the release 1.1 layout (run r15) it gave the
figures below, beside those of the release 1.0 layout (run r10):

=============================== ======= ====== ================ ================ ========== ====== =====
early arcs of the fast view     release tables nominal RC (ps)  min RC (ps)      shift min  median max
=============================== ======= ====== ================ ================ ========== ====== =====
clock to output (rising_edge)   1.1     222    509.1 to 1,078.5 501.7 to 1,028.2 -53.2      -16.1  -6.6
clock to output (rising_edge)   1.0     222    549.7 to 1,177.7 543.1 to 1,111.0 -66.7      -23.3  -6.2
input hold (hold_rising)        1.1     206    -199.2 to 353.9  -191.7 to 347.5  -13.9      -2.7   +21.6
input hold (hold_rising)        1.0     206    -135.6 to 352.9  -129.0 to 345.2  -9.6       -1.3   +13.2
=============================== ======= ====== ================ ================ ========== ====== =====

Every clock-to-output arc comes earlier, most of all on the long output wires
(``clk_dmd`` to ``scan_out[6]``, 1,003.2 to 950.0 ps). Release 1.0 moved most
on ``soft1_combined`` (1,177.7 to 1,111.0 ps). The input hold constraints
hardly move, because min RC speeds up both the data path from the input,
which raises the requirement, and the clock tree to the capturing register,
which lowers it. The largest move is ``scan_in[1]`` against ``clk_dmd`` in
both releases (109.8 to 131.5 ps, and 160.1 to 173.3 ps in release 1.0).

Note that the nominal SPEF is the route stage's own extraction, not the one
sign-off makes afresh. In the whole sign-off of run r15, sign-off extracted
191.0 pF of net capacitance at nominal, where the route stage's SPEF holds
198.9 pF, 4.1% more (194.9 and 202.6 pF on the r07 layout, 3.9%). The fast
view's early arcs can therefore still be a few ps later than sign-off's own
fast corner would give.

The slow view at max RC
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-rc-shift-slow`` measures the slow view in the same way. It
writes a second slow view on the nominal SPEF and compares the late arcs of
the two, the clock-to-output arcs without an ``sdf_cond`` and the setup
constraints of the inputs, again at the first entry of each table. On the
release 1.1 layout (run r15) it gave, beside release 1.0 (run r10):

=============================== ======= ====== ================== ================== ========== ====== ======
late arcs of the slow view      release tables nominal RC (ps)    max RC (ps)        shift min  median max
=============================== ======= ====== ================== ================== ========== ====== ======
clock to output (rising_edge)   1.1     222    1,235.0 to 2,848.2 1,253.0 to 2,914.8 +18.0      +61.3  +128.5
clock to output (rising_edge)   1.0     222    1,315.8 to 2,869.1 1,331.7 to 3,032.0 +15.9      +60.9  +162.9
input setup (setup_rising)      1.1     210    -536.9 to 3,606.9  -548.3 to 3,728.0  -30.8      +3.4   +126.1
input setup (setup_rising)      1.0     210    -551.9 to 3,102.0  -569.6 to 3,162.8  -21.4      +3.4   +73.8
=============================== ======= ====== ================== ================== ========== ====== ======

Every clock-to-output arc comes later, again most of all on the long output
wires (``clk_dmd`` to ``soft1_base1[1]``, 2,446.6 to 2,575.2 ps, where release
1.0 moved most on ``soft1_combined``, 2,869.1 to 3,032.0 ps). Most setup
constraints move little, for the same reason as the hold constraints at the
fast corner. The APB inputs are the exception in release 1.1. They now have
the longest setup constraints (``paddr[8]``, 3,606.9 ps) and the largest
moves, up to ``paddr[4]`` against ``pclk`` (3,475.7 to 3,601.8 ps), where
release 1.0's largest was ``soft1_ready`` against ``clk_dmd`` (1,121.0 to
1,194.8 ps). Their paths run through 3.75 ns of logic, with single-strength
cells driving up to 42 fF, into the transfer registers of the clock domain
crossing. Those registers take their clock through a gate near the root of the
``pclk`` tree, so max RC lengthens the data path far more than the capturing
clock. The slow view's largest move is about two and a half times the fast
view's, because the slow cells drive the same added capacitance more weakly.

Spare-cell map
--------------

``tdmd_spares.tsv`` lists every spare cell of A0, one line each after a header
line, with tabs between the columns. A later metal-only change can start from
it.

A metal change can use only a spare flop of the register's own clock. On
A0 every register has a spare gate within 117.8 um and every ``clk_dmd``
register a ``clk_dmd`` spare flop within 129.3 um (straight line, run r38),
but the ``pclk`` spare flops stand beside control, and nine ``pclk``
registers of the crossing unit lie up to 168.5 um from one (166.3 um for 11
registers on the derivative). B0 has ``pclk`` spare flops beside them, and
every ``pclk`` register of B0 has one within 110.2 um.

=============== ===============================================================
column          contents
=============== ===============================================================
``instance``    ``spare_gate_N``, ``spare_flop_N`` or ``spare_tie_N``
``cell``        the cell, as in the DEF
``x_um``        x of the cell's origin, in um, as in the DEF
``y_um``        y of the cell's origin, in um, as in the DEF
``orientation`` the DEF orientation (``N`` or ``FS``, as the row has it)
``clock``       for a flop, the clock port behind its clock pin (``clk_dmd``
                or ``pclk``), otherwise ``-``
``chain``       for a flop, its scan chain (the index of ``scan_in`` and
                ``scan_out``), otherwise ``-``
``position``    for a flop, its place in the chain, 1 being the flop next to
                ``scan_in``, otherwise ``-``
``a1_use``      what A1 wires the spare to, as A1's ECO names the function
                (``lock0_last``, ``d0i_zero_13_12``), or ``-`` for a free spare
=============== ===============================================================

``make handoff`` traces each chain in the DEF from ``scan_in`` to ``scan_out``,
through buffers, delay cells and pairs of inverters, and stops if a chain's
length, first or last flop differs from the scan chain report. A1 must be
built before A0's map, since the map names A1's use of the spares, and
``make handoff`` stops if A1's list is older than A0's routed database.

The notch
---------

The notch (879.84 by 608.58 um) is free on every layer in the abstract, so the
chip can place the front end there and route in it. The 50 symbol pins
(``sym0_*`` and ``sym1_*``) and ``clk_dmd`` sit on Metal3 on the notch's inner
vertical edge at x = 879.84 um, each 1 um deep, and are reached from the
notch. In the block's own database the notch keeps its placement and routing
blockages. The chip must keep its own cells and wires out of the L, which the
OVERLAP polygon gives to a placer that honours it.

Clocks and resets
-----------------

=============== ========================================================================
port            what the chip provides
=============== ========================================================================
``clk_dmd``     8.51 ns, or 7.407 ns at the fast grade, on the notch edge just above the
                inner corner
``pclk``        20 ns, asynchronous to ``clk_dmd``, on the left edge by the APB pins
``rst_dmd_n``   asynchronous, low active, synchronized inside on ``clk_dmd``
``presetn``     asynchronous, low active, synchronized inside on ``pclk``
=============== ========================================================================

Both clocks must run while their resets are held, because each reset passes
through a three-stage synchronizer on its own clock. The resets need no timing
against either clock at the chip. The constraints bound each reset wire by one
period of its clock.

Speed grades
------------

The block comes at two grades of ``clk_dmd`` from the same GDS, netlist and
views. The chip takes one grade's functional constraints, and the shift
constraints are the same for both. The figures are sign-off's on the
release 1.2 layout (runs r20 and r21). The derivative comes at the standard
grade alone.

=============================== ============================== ==============================
figure                          standard grade                 fast grade
=============================== ============================== ==============================
``clk_dmd`` period              8.51 ns (117.5 MHz)            7.407 ns (135 MHz)
constraints                     ``tdmd_func_117mhz_*.sdc``     ``tdmd_func_135mhz_*.sdc``
setup slack, slow corner        +1.334 ns (A0), +0.752 ns (A1) +0.231 ns (A0), +0.230 ns (A1)
hold slack, fast corner         +0.079 ns                      +0.079 ns
power at the workload           25.14 mW (A0), 25.13 mW (A1)   28.74 mW (A0), 28.73 mW (A1)
mean ``clk_dmd`` arrival        1.274 / 0.792 / 0.523 ns       the same
(slow / typical / fast)
SRAM clock lead over it         0.417 to 0.426 ns slow,        the same
                                0.255 to 0.268 typical,
                                0.166 to 0.179 fast
=============================== ============================== ==============================

The setup slack of A1 at the standard grade is an APB read from ``paddr``
to ``prdata`` on ``pclk``, and at the fast grade an SRAM read in both. Hold
does not depend on the period. The SRAMs' clock pins lead the registers on
purpose (the specification's *Early SRAM clock*); the chip sees no SRAM
pin, and the port budgets count from the registers' mean arrival as before.

Port budgets
------------

The block meets the budgets below at every corner. Each is the share of the
period that the block leaves to the chip, counted from the mean clock arrival
at the block's registers, so the chip's tree must arrive at its own registers
about when the block's does. The views carry the block's clock latency.

=========================================== ========= ====================================
ports                                       clock     external delay, max / min
=========================================== ========= ====================================
``symK_*`` inputs, ``symK_ready``           clk_dmd   3.4 ns / 0.0 ns
``softK_ready``, ``softK_*`` outputs        clk_dmd   4.3 ns / 0.0 ns
APB inputs and outputs                      pclk      8.0 ns / 0.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``         clk_dmd   8.0 ns / 0.0 ns, 20 ns in shift
``scan_in[7]``, ``scan_out[7]``             pclk      8.0 ns / 0.0 ns
=========================================== ========= ====================================

In shift mode every port is a 50 MHz interface with 8.0 ns on each side.
Every input is expected to be driven by a cell like ``sg13g2_buf_2`` and every
output loaded with 20 fF.

Clock latency
-------------

The chip's clock tree and its port timing rest on the block's mean clock
arrival, so every release of the standard block keeps that arrival within
0.1 ns of release 1.0's at every corner. Release 1.1 ran the trees through
157 clock gates, and release 1.2 took the SRAMs out of the tree's sinks and
closed it at 7.407 ns. The derivative's arrival is its own (see *The
derivative with four 1024x32 SRAMs*).
``make clock-latency`` measures the mean arrival of each clock at the
block's registers (the clock pins of every flip-flop, those behind clock gates
too, but not the SRAMs' or the gates' own) on the final layout, one corner a
session, on the parasitics of that corner's RC, and compares it with release
1.0's figures, which the same script measured on the 1.0 layout (runs r10 and
r15):

======== ====== ============ ============ ============ ========
clock    corner release 1.0  release 1.1  release 1.2  moved
======== ====== ============ ============ ============ ========
clk_dmd  slow   1.248 ns     1.217 ns     1.274 ns     +0.026
clk_dmd  typ    0.773 ns     0.761 ns     0.792 ns     +0.019
clk_dmd  fast   0.511 ns     0.505 ns     0.523 ns     +0.012
pclk     slow   0.844 ns     0.779 ns     0.821 ns     -0.023
pclk     typ    0.530 ns     0.488 ns     0.507 ns     -0.023
pclk     fast   0.361 ns     0.325 ns     0.329 ns     -0.032
======== ====== ============ ============ ============ ========

The last column is release 1.2 against release 1.0 (run r20).

The arrival is taken midway between the early and late edge with the
constraints' derates, as sign-off takes it for the port budgets, on the route
stage's extraction, which reads 0.015 to 0.024 ns below sign-off's own. The
port budgets and the clock ports are unchanged, so no change to the chip's
tree or budgets follows from release 1.1 or 1.2.

Power
-----

VDD and VSS are pins on TopMetal1 straps, 2.2 um wide every 50.4 um, which
the chip joins from TopMetal2. Each pin is the whole length of its strap.
The specification allows a static IR drop of 3% of the supply on each rail.
The chip's drop down to the pins adds to the block's own, so the two share
the 3%.

The block's share is taken at a stated activity rather than at one
workload, so that the chip can rely on it whatever the traffic. Every net
toggles 0.5 times per ``clk_dmd`` period (8.51 ns) with a duty of 0.5, the
clocks run at their own rates, and the supply is held at 1.20 V along every
TopMetal1 pin at the typical corner. ``make ir`` gives on the routed block
of release 1.1 (run r15), beside release 1.0 (run r10):

==== ========== ========= ============================================= ===============
rail worst drop of supply worst pin                                     release 1.0
==== ========== ========= ============================================= ===============
VDD  1.38 mV    0.115%    Metal1, at a leaf buffer of the ``clk_dmd``   1.24 mV, 0.103%
                          tree beside two of its trunk buffers,
                          (881, 317) um
VSS  1.02 mV    0.085%    Metal1, at the root buffer of a gated clock   0.98 mV, 0.082%
                          of datapath 0's estimator, (292, 435) um
==== ========== ========= ============================================= ===============

At that activity the block takes 79.7 mW, which is 66 mA on each rail (release
1.0: 78.8 mW). Even at 1.0, every net toggling in every cycle, the block stays
at 0.155% on VDD and 0.144% on VSS (128.0 mW, run r15), where release 1.0 had
0.163% and 0.128% (127.5 mW, run r10). We give the block 0.2%, above all of
these, so the chip may use 2.8% (33.6 mV at 1.20 V) from its supply to any
point of the block's TopMetal1 pins. Note that this includes the drop along
each strap between the places where the chip's TopMetal2 lands on it, because
the block's figure holds the whole strap at the supply.

A rate of 0.5 is random data on every bit in every cycle. The simulated
workload of sign-off averages 0.20 toggles per period on the cell outputs
outside the clock trees, and 1.1% of them toggle more often than 0.5 (run
r15). Release 1.0's workload is alike (0.19 and 1.0%, run r09). Sign-off's own
figure (0.111% on VDD at 24.70 mW, run r15) is the drop of that workload and
is no bound for other traffic. Release 1.0 had 0.047% at 31.12 mW (run r10).
The drop rose although the power fell, because the worst pin now lies beside
three buffers of the ``clk_dmd`` tree at about (875, 315) um, two
``sg13g2_buf_16`` of its upper levels and the ``sg13g2_buf_8`` of the worst
pin at 0.5 toggles. They sit ahead of every clock gate, so their current does
not fall with the data activity, and the workload's drop there comes close to
the figure at 0.5 toggles (1.33 against 1.38 mV). Run r09 explains why the
flow's earlier figure at placement (2.07% at 119 mW) was so much higher: the
timer's default activity, the flow's own layer resistances and the slow
corner's supply.

At the fast grade the same 0.5 toggles come 7.407 ns apart. On the release
1.2 layout (run r20) ``make ir`` gives 93.17 mW, 77.6 mA on each rail, and a
worst drop of 1.62 mV (0.135%) on VDD, at a buffer at (5.8, 529.4) um by the
left edge, and 1.41 mV (0.118%) on VSS, at a ``clk_dmd`` tree buffer at
(45.1, 533.3) um. The 0.2% share holds at both grades. The figures above
the fast grade's are release 1.1's.

Current density
~~~~~~~~~~~~~~~

Every segment and via of the grid is checked against the DC current density
limits of the kit's technology LEF (``DCCURRENTDENSITY AVERAGE``). We take
them from the flow platform's LEF, which the layout was made with, and the
check stops unless the kit's own LEF gives the same values, as it does now.
The metal limits are in mA per um of width and the via limits in mA per
cut, as the kit's process specification gives them for 11 years at 105 °C
(SG13G2 Process Specification, section 2.15, Maximum Current Densities).

The currents come from the solved grid, one line for each segment or via,
in files with the columns below.

=================== ===============================================================
column              contents
=================== ===============================================================
``Node0 Layer``     layer of the segment's first node
``Node0 X, Y``      its place, in um (the headers say ``X location``)
``Node1 Layer``     layer of the second node, another one for a via
``Node1 X, Y``      its place, in um
``Current``         current between the two nodes, in A, with no sign
=================== ===============================================================

``make current-density`` reads those of sign-off's ir check at the workload
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in the folder of a sign-off
run, ``EM_SIGNOFF_DIR``, by default the whole run's ``build/signoff/tdmd``),
and ``make current-density-ir`` those that ``make ir`` writes at 0.5 toggles.
A segment's width is that of the shape that runs along it, found in the
special nets of the routed DEF, the cells' supply pins and the SRAMs' Metal4
pins. A via carries the sum of its lines, which its cuts share equally. The
check fails on any segment or via over its limit, on a layer without a limit,
on a line it cannot read or match to the layout, and on a missing file.
``make current-density-bad`` shows it failing on a copy of the workload's
currents with one Metal1 segment at 1 mA and on a copy with a line cut short.

The router's grid network has Metal1 nodes only at the via stacks, so its
Metal1 segments run 50.4 um from stack to stack and hold none of the cells'
own supply fingers. ``make current-density-scaled`` therefore also scales
the workload's currents, on sign-off's finer network, by the ratio of the
two powers (79.68 over 24.70 mW, 3.23, where release 1.0 had 78.75 over
31.12 mW, 2.53). This is an estimate, because the 0.5 toggles spread the
power differently, and the SRAMs alone take 24 mW there against 3 mW in the
workload. Both solves are at the typical corner (1.20 V). The worst segment
or via of each layer on the release 1.1 layout (run r15) is given with its
current, its own limit and the share of that limit it uses, in mA:

=========== =========== ================== ================== ==================
layer       limit       workload, 24.7 mW  0.5 toggles,       0.5 toggles,
                        (sign-off)         79.7 mW (router)   estimate
=========== =========== ================== ================== ==================
Metal1      1 mA/um     0.0423 of 0.26,    0.0214 of 0.44,    0.1366 of 0.26,
                        16.3%              4.9%               52.5%
Via1 to 4   0.4 mA/cut  0.0081 of 0.4,     0.0102 of 0.4,     0.0263 of 0.4,
                        2.0%               2.6%               6.6%
Metal4      2 mA/um     0.0336 of 5.62,    0.0236 of 5.62,    0.1085 of 5.62,
                        0.6%               0.4%               1.9%
Metal5      2 mA/um     0.0187 of 4.0,     0.0966 of 4.0,     0.0602 of 4.0,
                        0.5%               2.4%               1.5%
TopVia1     1.4 mA/cut  0.0319 of 1.4,     0.0691 of 1.4,     0.1029 of 1.4,
                        2.3%               4.9%               7.4%
TopMetal1   15 mA/um    0                  0                  0
one strap   15 mA/um    1.15 of 33, 3.5%   3.28 of 33, 9.9%   3.71 of 33, 11.3%
=========== =========== ================== ================== ==================

On release 1.0 (run r10) the worst shares were 11.5% at the workload and
29.0% in the estimate, both on Metal1, and 9.5% at 0.5 toggles, on a strap.

The worst Metal1 segment at the workload and in the estimate is a 0.26 um
supply finger of a cell at (870.2, 317.6) um, beside the ``clk_dmd`` tree
buffers of the worst drop, where the router's worst is a 0.44 um rail
between two stacks. Release 1.0's worst finger was at (1093.4, 23.3) um. The
worst vias of Via1 to Via4 are one stack of 5 cuts at each level, at (850.0,
317.5) um in all three solves. The worst Metal4 segment is on an SRAM's
supply pin (2.81 um wide) and the worst Metal5 segment on a strap across the
SRAMs (2 um wide). Every limit is more than six times the worst current at
the workload and ten times the router's worst at 0.5 toggles. In the
estimate the finger uses 52.5% of its limit, because the estimate scales the
current of the clock buffers beside it by 3.23 like every other, although
they draw the same at any data activity. The finger's limit is still almost
twice the estimate.

The release 1.2 layout was checked again at the fast grade (run r20). At
the workload of sign-off's ``tdmd_135`` run (28.7 mW) the worst share is
13.4%, a 0.26 um Metal1 finger at (295.9, 756.0) um, and the vias, Metal4,
Metal5 and the straps stay under 3%, 0.7%, 0.6% and 4.3%. At 0.5 toggles
7.407 ns apart (93.2 mW, ``make current-density-ir``) the worst share is
11.8%, the current of one strap's vias, with Metal1 at 6.0% and Via1 to Via4
at 3.8%. Every limit is more than seven times the worst current of either
solve.

No current flows along the TopMetal1 straps in either solve, because both
hold every pin at the supply over its whole length. Where the chip's
TopMetal2 lands sets that current. The strap row is the bound for it, the
whole current that the vias draw from one strap, which a strap fed at a
single point would carry. It stays under an eighth of the 2.2 um strap's
limit.

The LEF standard reads a cut layer's value as mA per um2 of cut. Read so, the
0.19 um cuts of Via1 to Via4 would take 0.0144 mA each, and the worst via
stack would stand at 56% at the workload and at 182% in the estimate at 0.5
toggles (41% and 104% in release 1.0). We follow the process specification,
which gives the value per via. Not checked are the fast corner's higher
supply, junctions above 105 °C, peak and RMS currents, and the signal wires.

Metal density
-------------

The block has no metal fill of its own, so the chip's fill must bring each
layer within the kit's density rules (SG13G2 Layout Rules, sections 5.16
to 5.18, 5.22 and 5.25). ``make metal-density`` measures the final GDS,
the cells' and SRAMs' own metal included, over the L of the DEF's outline
(1,606,359 um2). The notch is not part of the block, and every percentage
below is of the L. The windows are 800 by 800 um at a step of 400 um, laid
from the lower left corner as the kit's deck lays them, and each is taken
within the L. The last column is the fill that the chip must add over the
block to reach the global minimum, in points of density and in area. On the
release 1.1 layout (run r15), with the density of release 1.0 (run r10)
beside it:

=========== ======= =========== ============== ============= ==============================
layer       density release 1.0 global rule    windows       fill over the block
=========== ======= =========== ============== ============= ==============================
Metal1      30.1%   30.1%       35 to 60%      27.4 to 36.6% at least 4.9 points
                                                             (0.079 mm2)
Metal2      19.5%   19.6%       35 to 60%      9.2 to 35.1%  at least 15.5 points
                                                             (0.250 mm2)
Metal3      22.4%   22.9%       35 to 60%      12.1 to 38.3% at least 12.6 points
                                                             (0.202 mm2)
Metal4      22.3%   22.3%       35 to 60%      7.9 to 44.9%  at least 12.7 points
                                                             (0.204 mm2)
Metal5      11.6%   11.2%       35 to 60%      6.6 to 18.4%  at least 23.4 points
                                                             (0.377 mm2)
TopMetal1   8.8%    8.8%        25 to 70%      no rule       at least 16.2 points
                                                             (0.261 mm2)
TopMetal2   0%      0%          25 to 70%      no rule       the chip's layer
=========== ======= =========== ============== ============= ==============================

The global rules are M1.j and M1.k, Mn.j and Mn.k, TM1.c and TM1.d, and TM2.c
and TM2.d, and every window of Metal1 to Metal5 must lie between 25 and 75%
(MFil.h and MFil.k). For Metal2 to Metal5 the sparsest window is the one at
the lower left corner, which is mostly logic, and it needs up to 18.4 points
of fill (Metal5, 19.0 in release 1.0). No layer comes near its maximum, so the
chip's fill has nothing to avoid over the block. The GDS holds no fill
exclusion shapes (nofill or NoMetFiller).

``make metal-density-kit`` runs the kit's own density check
(``run_drc.py --density_only`` on four threads, about 15 minutes) and
compares its area of each layer with ours. They agree to the hundredth of a
um2. Its percentages are lower (Metal1 22.6%), because the GDS has no
prBoundary shape, so the kit's check divides by the bounding box
(2,141,812 um2) and counts the notch as empty in its windows. This holds on
both releases' layouts (run r15, and run r10 for release 1.0). On each we
also ran it once by hand on a copy of the GDS with the L drawn as
prBoundary. It then divided by the L and gave our densities to the
hundredth of a point, and for Metal2 to Metal5 the same range of window
densities. It still listed eight Metal1 windows under MFil.h, although the
densities it gives for them lie between 30.2 and 36.6% (30.0 and 36.7% in
release 1.0). The kit's check also found Activ at 32.9% of the L in both
releases, under the minimum of 35% (AFil.g), which the chip's fill must
make up too.

``make metal-density-bad`` shows the measurement failing on a copy of the GDS
without Metal3 and on a copy of the DEF without its outline.

The respin A1
-------------

A1 changes metal only. Its abstract is the same file as A0's, byte for byte,
so the chip's floorplan and routing to the block stay as they are. Its
netlist, SPEF and timing views differ: STATUS takes writes (a write of 1 to
bit 5 or 7 clears a lock-loss flag, with no ``pslverr``), and the ``prdata``
bits 5 and 7 and ``pslverr`` come through one more gate. The views carry the
new arcs, and A1 meets every budget above.

The respin A2
-------------

A2 changes metal only and is made on A1's layout. Its abstract is A0's,
byte for byte. It keeps A1's two changes and sets the overlay LLR of a
symbol to 0 while the symbol's carrier is unlocked (the specification's
*The respin A2*). A2 has no enable.

At acquisition the overlay LLRs of each carrier are 0 until its loop locks,
and the FEC decoder takes them as erasures. While one satellite of an
ensemble is locked and the other is not, a combined word carries the locked
satellite's LLR alone. The base LLRs are not gated.

The one way to keep every branch, locked or not, is LOCK = 0xFFFF_FFFF
(lock_on = lock_off = 0xFFFF). The noise level is 16 bits, so any level below
0xFFFF sets the lock and no level exceeds lock_off, and a lock never clears.
Every carrier is then locked from its first symbol after a reset on. That
first symbol of each carrier still goes out with an overlay LLR of 0,
because it is gated by the lock bit from before its own update. The setting
also takes lock out of the status. STATUS.lock0, STATUS.lock1 and the lock
bit of every CARRIER register read 1 once the carriers have had a symbol,
and no longer show whether a loop has locked. A1's lock-loss flags are then
set only when a reset of ``clk_dmd`` clears a lock summary that was 1.

The ECO routes its nets on Metal2 and Metal3 and reaches pins through Metal1
where the router needs it. Every layer below Metal1 is A0's
(``make a2-xor``). The layers that differ from A1 (``make a2-layers``, run
r29) are the masks that A2 adds to A1's:

=============== ============================================ ==============================
design          layers that differ from A1                   as in A1
=============== ============================================ ==============================
standard block  Via1, Metal2, Via2, Metal3, Via3, Metal4     Metal1, Via4, Metal5, TopVia1,
                                                             TopMetal1
derivative      the same (run r33)                           the same
=============== ============================================ ==============================

The ECO keeps the wiring of the nets that it touches, and the router only
joins their new pins. Metal4 still changes where a touched net ran there to
a pin that it lost: the scan inputs of the overlay registers, whose chain
neighbours and a spare tie net had run on Metal4. On the derivative three
scan inputs take spares named in its settings, so that their new nets take
over the Metal5 runs of their chains whole; with the nearest spares the
router trimmed those runs and changed Via4 and Metal5 (run r29).

The netlist, SPEF and timing views differ from A1's, and A2 meets every
budget above. Sign-off's figures for A2 (run r29, and r33 for the
derivative) are these:

=============== =========== =========== ================
level           setup, slow hold, fast  power at the
                                        workload
=============== =========== =========== ================
``tdmd_a2``     +0.749 ns   +0.079 ns   25.150 mW
``tdmd_a2_135`` +0.230 ns   +0.079 ns   28.751 mW
``tdmd_1k_a2``  +0.633 ns   +0.066 ns   25.325 mW
=============== =========== =========== ================

``make a2-handoff`` writes and checks A2's package. It holds the files of
A1's package: the GDS, the routed DEF, the netlist, the SPEF at the three RC
corners, the timing views at the three corners, the stand-alone constraints,
the XOR report against A0 and the list of the spares that A2 takes
(``tdmd_spares_used.tsv``). A2 takes 26 spare gates and no flop in each
design. The spares left after A2 are:

====================== ================= =================
cell                   standard block    derivative
====================== ================= =================
``sg13g2_a21oi_1``     50                82
``sg13g2_and2_1``      84                77
``sg13g2_buf_2``       46                41
``sg13g2_inv_1``       94                86
``sg13g2_mux2_1``      39                34
``sg13g2_nand2_1``     89                81
``sg13g2_nor2_1``      84                76
``sg13g2_or2_1``       61                78
``sg13g2_xor2_1``      57                56
``sg13g2_sdfrbpq_1``   40                36
====================== ================= =================

A0 placed 813 spares on the standard block and 817 on the derivative, and
A1 took 143 and 144 of them. Every spare flop that is left is on
``clk_dmd``, so a later change that needs a ``pclk`` register bit cannot be
made in metal.

A2's gate changes capture in scan test on both designs. Outside shift, with
``scan_en`` low, the scan enable of each overlay register follows the
carrier's lock, so an unlocked carrier's overlay registers load their scan
input, which the AND holds at 0, where A0 and A1 load D. Test patterns made
for A0 or A1 therefore do not hold for A2 at those registers and at every
flop that their captured values reach, and A2 needs its own patterns from
its final netlist. Shift is unchanged, and the chains, their lengths and
order are A1's.

The stepping B0
---------------

B0 replaces A0 in the chip with no change to the chip's layout. Its outline,
notch, pins and supply pins are A0's (``make b0-abstract`` compares the two
abstracts), and its SRAMs and power grid stand where A0's do. Its netlist,
parasitics, timing views and spare map are its own, and its package holds
the same files as A0's.

After both resets B0 behaves as A0. Firmware turns on A1's or A2's behaviour
with CONTROL (0x02C, see *tdmd interface*), before it starts the symbol
streams:

=================== ============== =========================================
behaviour           CONTROL write  CONTROL reads once STATUS.cfg_busy clears
=================== ============== =========================================
A0                  none           0xB000_0000
A1                  0x0000_0003    0xB000_0303
A2                  0x0000_0007    0xB000_0707
=================== ============== =========================================

CONTROL is a configuration register, and a ``presetn`` alone returns it to
0 while the ``clk_dmd`` side keeps the erasure and overlay gates that it
had. Firmware must therefore write CONTROL again after every ``presetn``,
together with the other configuration registers. Until it does, CONTROL
reads 0xB000_0500 after an A2 set-up, which shows both gates still on, and
the lock-loss flags are off. A ``rst_dmd_n`` alone needs no rewrite, since its reload
carries CONTROL.

The steppings can be told apart by CONTROL alone. On A0, A1 and A2, and on
the derivative, a read of 0x02C answers with ``pslverr`` and 0. On B0 it
completes, and bits 31:24 name the stepping (0xB0). ID is the same on every
stepping.

With CONTROL at 0, the scan chains of B0 capture as A0's logic does, and B0
needs patterns made from its own final netlist, since its cells and chains
are its own.

Checks
------

``make handoff-check`` reads A0's package back. For the abstract it checks
that OVERLAP is exactly the L, that no obstruction on any layer reaches into
the notch or out of the L, that SIZE is the bounding box, that every port has a
pin with shapes and the netlist's direction, and that the 50 symbol pins end on
the notch's inner edge. For each view it checks every port and its direction,
and that the clock-to-output of every output arc rises from fast to typical to
slow. The max- and min-RC SPEFs must differ from the nominal one only in the
capacitance unit, by exactly the corner's factor. The GDS must have one top
cell, ``tdmd``, whose bounding box is the abstract's SIZE, and the DEF must be
of ``tdmd`` with the final DEF's outline. The router reads the delivered
database, whose design name, units, die and instance count must match the
DEF. Every spare of the DEF must be in the map exactly once with the DEF's
cell, origin and orientation, each flop with the clock of its chain in the
scan chain report, a position within that chain's length, and the report's
first and last flops at the ends. The map's A1 column must name the same
spares and functions as A1's list.

Each constraint file is read by itself in ``sta``, started in the package
folder with a bare environment, with the package's netlist and the Liberty
(cells and the SRAM macro that the netlist holds) and SPEF of the file's own
corner: slow with max RC, typical with nominal RC, fast with min RC. The
check fails on any message while the file is read, on a file that reads
anything outside the package, on an output without its maximum and minimum
output delays, and on an input without its input delays whose paths are not
all bounded. It then reads the project's constraints of the same mode and
grade on the same netlist, Liberty and SPEF, as sign-off reads them, and
requires the same port delays, reference pins and other constraints, and the
same arrival at every input and required time at every output (to 1.5 fs).
Sign-off's own runs extract their own parasitics, and there a reference
register can differ from the package's by a few picoseconds of arrival, so
the comparison is with sign-off's reading of the package's data, not with
the figures of a sign-off run.

``make a1-handoff`` and ``make a2-handoff`` run the same check on a respin's
package, without the database and the spare map. A respin's package carries
the XOR report, whose last line must be the pass verdict with no layer or
check that differs, and the list of spares used, which the check reads back.

``make handoff-check-bad`` puts a Metal3 obstruction into the notch of a copy
of the abstract, renames the top cell of a copy of the GDS, drops the
maximum output delay of ``scan_out[7]`` from a copy of
``tdmd_func_117mhz_slow.sdc``, puts the project's own shift constraints,
which source ``constraints/tdmd_common.sdc``, in place of
``tdmd_shift_slow.sdc``, puts the slow functional file in the typical one's
place, raises the symbol inputs' maximum delay of the fast functional file
by 3 ps, and moves one spare gate of a copy of the map by a site. The check must fail on each with a FAIL line naming it.
``make a1-handoff-check-bad`` and ``make a2-handoff-check-bad`` do the same on
a respin's package, without the map, and turn the XOR report's verdict line
into a difference.

The derivative with four 1024x32 SRAMs
======================================

The derivative is a second hardened block for a chip with less room. It
keeps its diversity buffer in four 1024x32 SRAMs in place of eight 512x32,
on a smaller L. Its ports, registers, pin sides and order, port budgets,
clocks, resets and scan are those of the standard block (*tdmd interface*
holds for both), so every part of *Integration* holds for it except the
figures that this section gives. It comes at the standard grade alone,
``clk_dmd`` at 8.51 ns (117.5 MHz).

Outline and notch
-----------------

============================= ================================================
outline                       value
============================= ================================================
bounding box                  1,759.68 x 1,111.32 um, 1,955,567 um2
notch (upper-right quarter)   879.84 x 555.66 um, x from 879.84 to 1,759.68 um
                              and y from 555.66 to 1,111.32 um
die area (the L)              1,466,676 um2
============================= ================================================

The outline is that of run r24 and of every later layout. The chip's front
end must fit in the notch, which is 52.92 um lower than the standard block's
(879.84 x 608.58 um). We did not check that fit, and the chip must check it
against its front end's outline. The abstract is made as for the standard
block: SIZE is the bounding box, OVERLAP the L, and nothing obstructs the
notch (see *The notch*).

Pins
----

The 51 pins of the notch's inner vertical edge (``clk_dmd``, then
``sym1_*``, then ``sym0_*``) stand on Metal3 at x = 879.84 um, 1 um deep, at
a pitch of 2.94 um from 2.94 um above the inner corner (y = 555.66 um). They
end at 705.75 um, 55.3 um below the halo of datapath 0's SRAMs at 761.08 um
(run r24). The APB, reset and scan pins on the left edge and the soft-bit
pins on the bottom edge keep the standard block's layers, order, pitch and
places, counted from the lower-left corner. VDD and VSS are TopMetal1 straps
as in *Power*, over the derivative's L.

SRAMs
-----

The four macros are RM_IHPSG13_1P_1024x32_c2_bm_bist, 416.64 x 336.46 um
each, one for each ensemble. Datapath 0's two stand side by side along the
top edge of the upper-left quarter, and datapath 1's under the notch at the
right edge, both pairs with their pins facing down. The GDS merges their
layouts in, and DRC and LVS take them as black boxes, as for the standard
block. The timing views are made with the 1024x32 macro's Liberty at each
corner, and the chip's timing session needs that Liberty beside the
netlist, as the package check reads it.

Timing and margins
------------------

=============================== ==============================================
figure                          derivative
=============================== ==============================================
``clk_dmd`` period              8.51 ns (117.5 MHz)
constraints                     ``tdmd_func_117mhz_*.sdc``,
                                ``tdmd_shift_*.sdc``
setup slack, slow corner        +0.633 ns (A0, run r25)
hold slack, fast corner         +0.066 ns (A0, run r25)
clock skew                      0.130 ns ``clk_dmd``, 0.032 ns ``pclk``
                                (run r25)
=============================== ==============================================

The port budgets are those of *Port budgets*, counted from the derivative's
own mean arrival below. A1's figures are in run r26's record.

Clock latency and SRAM lead
---------------------------

The derivative goes into a new chip, so its mean clock arrival is its own
and is not held to release 1.0's. The chip's tree and port timing must be
balanced against these figures, which ``make DESIGN=1k clock-latency``
measured in the same way as the standard block's (run r25):

============================ ============ ============ ============
figure                       slow         typical      fast
============================ ============ ============ ============
mean ``clk_dmd`` arrival     1.251 ns     0.778 ns     0.514 ns
mean ``pclk`` arrival        0.819 ns     0.507 ns     0.330 ns
SRAM clock lead over it      0.442 to     0.278 to     0.185 ns
                             0.457 ns     0.283 ns
lead window                  0.35 to      0.20 to      0.12 to
                             0.60 ns      0.40 ns      0.30 ns
============================ ============ ============ ============

These happen to lie within 0.031 ns of release 1.0's figures at every
corner, the largest difference being on ``pclk`` at the fast corner. As in
the standard block, the SRAMs' clock pins lead the registers on purpose, and the chip sees
no SRAM pin.

Power and IR drop
-----------------

At the workload the derivative draws 25.287 mW at 8.51 ns (run r25), within
the specification's 26.5 mW. Sign-off's static IR drop at the workload is
0.060% of the supply (run r25). ``make DESIGN=1k ir`` at 0.5 toggles a cycle
on every net, at 8.51 ns and the typical corner, gave 70.67 mW and a worst
drop of 0.098% on VDD and 0.095% on VSS, so the derivative's share is the
standard block's 0.2% per rail, and the chip may use 2.8%. The grid's worst
current at the workload is 11.6% of its limit, on a Metal1 rail, and every
via and strap stays under 4% (``make DESIGN=1k current-density``).

The derivative has no metal fill of its own either. Over its L of
1,466,676 um2 (``make DESIGN=1k metal-density``, on the layout of runs r25 and r27):

========== ======== ================ =====================================
layer      density  windows          fill the chip must add, global rule
========== ======== ================ =====================================
Metal1     30.44%   28.0 to 35.8%    4.6 points (0.067 mm2)
Metal2     19.07%   9.1 to 36.3%     15.9 points (0.234 mm2)
Metal3     22.10%   12.1 to 39.6%    12.9 points (0.189 mm2)
Metal4     21.68%   7.9 to 45.8%     13.3 points (0.195 mm2)
Metal5     10.85%   6.3 to 18.3%     24.2 points (0.354 mm2)
TopMetal1  8.75%    -                16.3 points (0.238 mm2)
TopMetal2  0.00%    -                25.0 points (0.367 mm2), the chip's
========== ======== ================ =====================================

Packages
--------

``make DESIGN=1k handoff`` writes A0's package into ``build/1k/handoff/``
and ``make DESIGN=1k handoff-check`` reads it back.
``make DESIGN=1k a1-handoff`` writes and checks A1's in
``build/1k/a1/handoff/``. Each holds the files of *Package*, made by the
same rules from the derivative's own flow, with the constraints of the
standard grade and of shift alone:

* ``tdmd_func_117mhz_slow.sdc``, ``tdmd_func_117mhz_typ.sdc`` and
  ``tdmd_func_117mhz_fast.sdc``;
* ``tdmd_shift_slow.sdc``, ``tdmd_shift_typ.sdc`` and
  ``tdmd_shift_fast.sdc``.

A0's spare map lists the derivative's 817 spare cells, 40 of them flops
(run r25). A1's XOR report is against the derivative's A0.
``make DESIGN=1k a2-handoff`` writes and checks A2's package in
``build/1k/a2/handoff/``, with its XOR report against the derivative's A0.
A2 behaves on the derivative as on the standard block (see *The respin A2*),
and the spares that it leaves there are in that section's table.
