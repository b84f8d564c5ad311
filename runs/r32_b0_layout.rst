r32: B0's layout and its spare grid
===================================

B0 reads A0's floorplan, pins, SRAM places, halos, grid and blockages and
redoes placement, trees, routing and fill (``make DESIGN=b0``). Its spares
were sized from run r31: gates on a lattice of their own, and clusters among
the registers of the groups that had less than 0.5 ns at 7.407 ns, with the
flops on A0's 180 um grid. Each layout below is a whole run to GDS, about a
minute, judged by the flow's own slack at 7.407 ns, the own checks of the
layout targets (``make check-targets``: rows, skew) and of the trees
(``make clock-latency``: the mean clk_dmd arrival at the slow corner against
release 1.0's, at most 0.1 ns apart), and the gate-on-D trial of r31 on that
layout (``make trial-gate-on-d``, worst slack after the insertion). The
first line is A0's RTL with B0's first spare settings, as a placement trial
against A0's layout.

======= ===================================== ======= ======= ====== ======= ======== ========
layout  change                                WNS     rows    skew   mean    AND2 on  MUX2 on
                                                                     moved   D        D
======= ===================================== ======= ======= ====== ======= ======== ========
A0      release 1.4 (r31)                     +0.233  52.6%   0.157  +0.026  -0.347   -0.885
trial   A0's RTL, B0's first spares           +0.217  52.8%   -      -       +0.034   +0.029
1       B0's RTL                              +0.061  53.1%   -      +0.114  -        -
2       tree on buffers, spares at 2% routed  +0.108  52.8%   0.220  +0.070  -0.178   -0.220
3       repair for a 0.2 ns margin            +0.221  52.8%   0.216  +0.064  -0.031   -0.218
4       clusters at the estimators' lock bits +0.229  52.9%   0.129  +0.107  -0.117   -0.243
5       clusters at the demapper again        +0.211  53.04%  0.194  +0.091  -0.015   -0.106
6       repair margin 0.15 ns                 +0.135  52.9%   0.179  +0.196  -0.075   -0.155
7       margin 0.2 ns, ties shared in 60 um   +0.163  52.7%   0.176  +0.006  -0.112   -0.158
8       one MUX2 a cluster, every kind on     +0.241  52.97%  0.201  +0.131  -0.011   +0.010
        the lattice
9       8 with the skew bound at 0.12 ns      +0.207  52.9%   0.156  +0.163  +0.006   -0.174
======= ===================================== ======= ======= ====== ======= ======== ========

Skew is that of ``make check-targets`` at the slow corner, at most 0.20 ns;
the mean is moved from release 1.0's 1.248 ns. Layout 7 is the only one that
meets the rows' 53%, the skew and the mean arrival together, and it is B0's
layout.

Placement trial
---------------

``make trial`` on B0's layout 7 and on A0's (release 1.4, as in r20), at
7.407 ns with ideal clocks and placement parasitics, and the congestion of
a global route of each placement:

=================== ============ ============
group               A0, worst    B0, worst
=================== ============ ============
SRAM read           -0.181 ns    -0.145 ns
L1 derotator        +0.007 ns    -0.220 ns
L3 loop filter      +0.186 ns    +0.165 ns
estimators          +0.185 ns    +0.214 ns
error register      +0.769 ns    +0.245 ns
demapper            +0.297 ns    +0.281 ns
L0 input and table  +0.191 ns    +0.320 ns
=================== ============ ============

::

    A0: whole die     41236 cells, mean  84.2%, 90th percentile 100.0%, most 105.9%, 22999 full
    B0: whole die     41236 cells, mean  84.5%, 90th percentile 100.0%, most 110.0%, 23055 full
    A0: inner corner   1485 cells, mean  64.4%, 90th percentile  94.1%, most 105.9%, 136 full
    B0: inner corner   1485 cells, mean  65.3%, 90th percentile  94.1%, most 103.3%, 135 full

The SRAM read misses at placement on both, since its early clock comes with
the tree. The error register lost A1's reserve of 0.6 ns and holds A1's
erasure compare in front of it. L1 starts 0.23 ns below A0's at placement,
and repair after the tree takes it to +0.171 ns. The congestion is A0's
within one point.

Causes and fixes
----------------

Layout 1 failed two of B0's own checks. Left to its own choice, the tree
builder put 20 inverters and 20 one-fold buffers on the gated branches,
which gave them a level more and moved the mean arrival 0.114 ns. With the
buffer list given (``cts_buffer_cells``) it moved +0.070 ns. The rows were
at 53.1%, because the spare share was taken of the placed area grown by 16%,
where A0 and B0 both grow by about 9% to the routed layout. At 12% the
spares are 2.06% of the routed cells.

Without A1's reserves, repair left L1 at +0.108 ns and L3, the estimators
and the demapper at 0.27 to 0.29 ns, where the gate alone costs 0.15 to
0.2 ns (layout 2). Repair for a margin of 0.2 ns (layout 3) took them to 0.3
to 0.5 ns for about 650 um2. At 0.15 ns (layout 6) it left L1 at 0.135 ns.

The clusters first missed the estimators' tightest registers, which in B0
are the lock bits, beside A2's gate, not the amplitudes (layout 3). Each
cluster took a tie cell of its own, 305 ties and 2,200 um2 in all, and the
rows reached 53.0% (layout 5). Inputs now take the tie of a group up to
60 um away where it has room, which left 245 ties on layout 7.

Layouts 3 to 7 give most of the budget to AND2 and MUX2. Layout 8 kept one
AND2 and one MUX2 in each cluster at the SRAM read registers, an AND2 at the
others, and gave the lattice every kind in turn, but its skew came out at
0.201 ns and its mean arrival +0.131 ns. The skew bound of the tree builder
at 0.12 ns (layout 9) mended the skew and moved the mean +0.163 ns. Bounds of
0.13 and 0.14 ns gave the trees of 0.12 and 0.15 ns exactly; buffers 900
or 1,100 um apart gave +0.125 ns; weakening the leaf buffers of the earliest
registers at global route left the skew at 0.201 ns or moved the mean
+0.13 ns. The tree's mean arrival moved by up to 0.19 ns from one placement to
the next with no change to the tree's own settings, as much as any of the
changes, so we took the layout that meets every bound and did not try
further settings.

Layout 7
--------

::

    spares: 62 lattice points at a reach of 110 um, 40 flop points
    spares: 510 gates, 48 flops, 245 ties, 9451 um2, 2.24% of the 421935 um2 of cells placed so far
    worst slack max 0.163
    standard cells 457895 um2, free rows 868297 um2, utilization 52.7 %
    PASS  clock skew clk_dmd                   0.176 ns, at most 0.20
    PASS  clk_dmd slow mean arrival    1.254 ns against 1.248 ns, moved +0.006 ns, at most 0.1 ns

Trial on layout 7, groups under 0.5 ns:

================ ======== ===================== =====================
group            before   AND2: after, farthest MUX2: after, farthest
================ ======== ===================== =====================
SRAM read        +0.163   -0.112 ns, 79 um      -0.158 ns, 85 um
L1 derotator     +0.171   -0.018 ns, 31 um      -0.052 ns, 37 um
L3 loop filter   +0.292   -0.054 ns, 93 um      -0.058 ns, 85 um
estimators       +0.329   +0.053 ns, 84 um      -0.025 ns, 87 um
demapper         +0.287   +0.015 ns, 72 um      -0.060 ns, 69 um
diversity        +0.476   +0.100 ns, 57 um      +0.077 ns, 53 um
================ ======== ===================== =====================

::

    AND2: func_slow setup wns 0.163 -> -0.112, hold 0.072 -> 0.072
    MUX2: func_slow setup wns 0.163 -> -0.158

Distances from every register, Manhattan, median, 95th percentile and worst:
AND2 38.0, 89.9 and 134.9 um (A0: 73.9, 139.2, 176.5), MUX2 38.3, 90.4 and
131.3 um (A0: 76.9, 141.7, 179.3), inverters 75.8, 121.1 and 248.8 um. The
other gate kinds stand at control alone, so their median is over 500 um.
Every register has a spare flop within 141.5 um (straight line); nine
``pclk`` registers of the crossing unit have none of their own clock within
150 um, as on A0.

What it decided
---------------

On B0's grid the worst AND2 insertion is -0.112 ns, against -0.347 ns on
A0's, and the worst MUX2 -0.158 ns against -0.885 ns, with AND2 and MUX2 at
half A0's distance. The aim that every insertion keeps
positive slack at 7.407 ns is met in three groups for AND2 and in one for
MUX2, and missed by 0.02 to 0.16 ns in the others. The misses are where the
group's own slack, 0.16 to 0.29 ns on this layout, barely pays for the gate
(0.15 to 0.2 ns) before any wire, and where the four registers that the trial
takes in one group compete for the same cluster. The grid pays for this with
its variety: NAND2, NOR2, OR2, A21OI, XOR2 and buffers stand only at control,
so a change elsewhere builds them from AND2, MUX2 and inverters.

Not run: the other layouts through sign-off but layouts 7 and 9 (both
SIGNOFF PASS at both grades apart from the record, which layout 7 then made),
and any tree setting beyond those above.
