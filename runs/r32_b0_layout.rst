r32: B0's layout and its spare grid
===================================

B0 reads A0's floorplan, pins, SRAM places, halos, grid and blockages and
redoes placement, trees, routing and fill (``make DESIGN=b0``). Its spares
were sized from run r31: gates on a lattice of their own, and clusters among
the registers of the groups that had less than 0.5 ns at 7.407 ns, with the
flops on A0's 180 um grid. Each trial below is a whole layout to GDS, about a
minute, judged by the flow's own slack at 7.407 ns, the rows' utilization and
the gate-on-D trial of r31 run on that layout (``make DESIGN=b0
trial-gate-on-d``). The first line is A0's RTL with B0's first spare settings,
as a placement trial against A0's layout.

======= ========================================= ======= ======= ============ ============
layout  change                                    WNS     rows    AND2 on D,   MUX2 on D,
                                                                  worst after  worst after
======= ========================================= ======= ======= ============ ============
A0      release 1.4 (r31)                         +0.233  52.6%   -0.347       -0.885
trial   A0's RTL, B0's first spares               +0.217  52.8%   +0.034       +0.029
1       B0's RTL                                  +0.061  53.1%   -            -
2       tree on buffers, spares at 2% of routed   +0.108  52.8%   -0.178       -0.220
3       repair for a 0.2 ns margin                +0.221  52.8%   -0.031       -0.218
4       clusters at the estimators' lock bits     +0.229  52.9%   -0.117       -0.243
5       clusters at the demapper again            +0.211  53.04%  -0.015       -0.106
6       repair margin 0.15 ns                     +0.135  52.9%   -0.075       -0.155
7       margin 0.2 ns, ties shared within 60 um   +0.163  52.7%   -0.112       -0.158
8       one MUX2 a cluster, every kind on lattice +0.241  52.97%  -0.011       +0.010
9       the tree builder's skew bound 0.12 ns     +0.207  52.9%   +0.006       -0.174
======= ========================================= ======= ======= ============ ============

Causes and fixes
----------------

Layout 1 failed two of B0's own checks. Left to its own choice, the tree
builder put 20 inverters and 20 one-fold buffers on the gated branches, which
gave them a level more and moved the mean clk_dmd arrival 0.114 ns from
release 1.0's at the slow corner (the bound is 0.1 ns). With the buffer list
given (``cts_buffer_cells``) it moved +0.070 ns. The rows were at 53.1%,
because the spare share was taken of the placed area grown by 16%, where
A0 and B0 both grow by about 9% to the routed layout. At 12% the spares are
2.06% of the routed cells.

Without A1's reserves, repair left L1 at +0.108 ns and L3, the estimators
and the demapper at 0.27 to 0.29 ns, where the gate alone costs 0.15 to
0.2 ns (layout 2). Repair for a margin of 0.2 ns (layout 3) took them to 0.3
to 0.5 ns for about 650 um2. At 0.15 ns (layout 6) it left L1 at 0.135 ns.

The clusters first missed the estimators' tightest registers, which in B0
are the lock bits, beside A2's gate, not the amplitudes (layout 3). Each
cluster took a tie cell of its own, 305 ties and 2,200 um2 in all, and the
rows reached 53.0% (layout 5). Inputs now take the tie of a group up to 60 um
away where it has room, which left 245 to 263 ties.

Layouts 3 to 7 gave most of the budget to AND2 and MUX2: 440 of 510 gates,
with no OR2, XOR2, A21OI or buffer left on the lattice. Layout 8 keeps one
AND2 and one MUX2 in each cluster at the SRAM read registers, two AND2 and a
MUX2 at the derotated ones, an AND2 at the others, and gives the lattice
every kind in turn. Its clk_dmd skew came out at 0.201 ns at the slow corner,
over the layout targets' 0.2 ns (``make check-targets``), with the tree
builder bound to 0.15 ns. Layout 9 binds it to 0.12 ns and gives 0.156 ns.
It is B0's layout.

Each change moves the placement, and the tight groups' slack moved by up
to 0.1 ns from one layout to the next with it (SRAM read from +0.157 to
+0.241 ns), which is as large as the changes themselves. The table gives
each layout's result as it came.

Layout 9
--------

::

    spares: 62 lattice points at a reach of 110 um, 40 flop points
    worst slack max 0.207
    standard cells 459121 um2, free rows 868297 um2, utilization 52.9 %
    PASS  clock skew clk_dmd                   0.156 ns, at most 0.20

Trial on layout 9, groups under 0.5 ns:

================ ======== ===================== =====================
group            before   AND2: after, farthest MUX2: after, farthest
================ ======== ===================== =====================
SRAM read        +0.281   +0.089 ns, 40 um      +0.076 ns, 37 um
L1 derotator     +0.207   +0.027 ns, 37 um      -0.067 ns, 94 um
L3 loop filter   +0.386   +0.110 ns, 56 um      -0.165 ns, 94 um
estimators       +0.344   +0.006 ns, 88 um      -0.172 ns, 119 um
demapper         +0.405   +0.134 ns, 67 um      -0.174 ns, 171 um
error register   +0.399   +0.149 ns, 98 um      +0.014 ns, 181 um
================ ======== ===================== =====================

::

    AND2: func_slow setup wns 0.207 -> 0.006, hold 0.079 -> 0.079
    MUX2: func_slow setup wns 0.207 -> -0.174

Every AND2 insertion keeps positive slack at 7.407 ns. A MUX2 keeps it at
the SRAM read and error registers and misses in four groups by 0.07 to
0.17 ns. Their clusters hold an AND2 alone, so a MUX2 comes from the lattice
or a neighbouring group's cluster 94 to 171 um away, and costs 0.42 to
0.62 ns. A MUX2 in every cluster (layouts 3 to 7) left the lattice without
OR2, XOR2, A21OI and buffers, and still missed by 0.1 to 0.24 ns, because
the four registers of one group that the trial takes compete for the same
few MUX2. The aim of a positive slack for every insertion is therefore met
for AND2 and not for MUX2; a MUX2 on D of an L1, L3, estimator or demapper
register needs a spare within about 40 um, which the 2% budget and the rows'
53% leave no room for.

Layout 8
--------

::

    spares: 62 lattice points at a reach of 110 um, 40 flop points
    spares: 620 gates, 48 flops, 263 ties, 9448 um2, 2.24% of the 421935 um2 of cells placed so far
    worst slack max 0.241
    standard cells 459905 um2, free rows 868297 um2, utilization 53.0 %

Trial on layout 8, groups under 0.5 ns:

================ ======== ===================== =====================
group            before   AND2: after, farthest MUX2: after, farthest
================ ======== ===================== =====================
SRAM read        +0.241   -0.011 ns, 37 um      +0.032 ns, 40 um
L1 derotator     +0.327   +0.156 ns, 42 um      +0.065 ns, 48 um
demapper         +0.497   +0.215 ns, 64 um      +0.010 ns, 124 um
================ ======== ===================== =====================

Every MUX2 insertion keeps positive slack. One AND2 on an SRAM read
register misses by 0.011 ns, 37 um from its register, where the gate and
wire cost 0.277 ns against +0.241 ns. The SRAM read path is the SRAM's own
6.77 ns and a two-cell multiplexer, so nothing but a spare beside the
register keeps it, and a spare beside each of the 128 read registers would
take the whole budget.

Not run: the other trial layouts through sign-off, and any setting beyond
these nine.
