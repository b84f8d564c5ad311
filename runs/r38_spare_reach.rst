r38: spare reach by clock, and B0's layout with ``pclk`` spares of its own
==========================================================================

The own target check took, for each register, the nearest spare flop of
either clock and measured no spare gate. A metal change cannot move a spare
flop from one clock to the other, so we changed the check (``make
check-targets``) to ask for a spare gate and a spare flop of the register's
own clock within 150 um of every register, in straight lines between cell
centres, and ran it on the final layout of each design.

========================= ============ ============ ============ ==========================
design                    ``clk_dmd``  ``pclk``     spare gate   ``pclk`` registers beyond
                          spare flop   spare flop
========================= ============ ============ ============ ==========================
standard block (A0)       129.3 um     168.5 um     117.8 um     9 of 227
derivative (A0)           133.9 um     166.3 um     127.2 um     11 of 227
B0 as released (r32)      141.5 um     167.4 um     108.1 um     9 of 241
B0, layout e below        141.5 um     110.2 um     109.1 um     0 of 241
========================= ============ ============ ============ ==========================

Each figure is the farthest register from its nearest spare of that kind.
The registers beyond 150 um are the crossing unit's ``pclk`` side (the
status synchronizers and the snapshot request) and, on the derivative, the
``presetn`` synchronizer. Every design's ``pclk`` spares stood beside
control alone. On the standard block and the derivative the placement is
fixed under A1 and A2, so their misses are listed in ``signoff/pending``,
where the check shows them as open.

B0's layout
-----------

B0 is a full-layer stepping, so we placed ``pclk`` spares for it. The spare
script gives any ``pclk`` register that the first placement leaves more than
130 um (150 um less the margin that A0's grid keeps) from a ``pclk`` spare a
``pclk`` flop of its own. Two were added, beside the ``presetn`` synchronizer
at the lower left and beside the status synchronizers. Each layout below is
a whole run to GDS, judged by the flow's setup and hold at 7.407 ns, the
skew of ``make check-targets`` (at most 0.20 ns) and the clock-latency
check's mean arrival against release 1.0's 1.248 ns (at most 0.1 ns).

======= ========================================== ======= ======= ====== =======
layout  change                                     WNS     hold    skew   mean
                                                                          moved
======= ========================================== ======= ======= ====== =======
r32     B0 as released                             +0.163  +0.078  0.176  +0.006
a       ``pclk`` flops for the registers beyond    +0.095  +0.081  0.249  -
b       a, and every tree buffer with a load       +0.104  +0.080  0.360  -
        across an SRAM split (21 buffers)
c       a, and loads above and below an SRAM       +0.238  +0.073  0.204  -
        split (5 buffers)
d       c with the tree builder's skew bound at    +0.238  +0.073  0.204  -
        0.12 ns
e       c for the lowest branches alone            +0.183  +0.084  0.152  +0.039
        (2 buffers)
======= ========================================== ======= ======= ====== =======

Layout a met the reach but not the skew. The latest registers,
``u_datapath1.u_diversity.read_word_q[1]`` and a grid spare flop, sat on
two leaf buffers 0.07 ns later than any other leaf. Their driver,
``clkbuf_6_20__f_clk_dmd``, stood below SRAM 7 and drove three leaves below
it and these two above it. Its net took 2,056 um of wire against a
half-perimeter of 430 um: over the SRAM the clock layers have Metal5 alone,
which runs horizontally, so the router went left along the bottom row to the
channel at x = 864 um, up on Metal4 and back right on Metal5. The tree
builder's estimates do not see this; with placement parasitics the skew was
0.119 ns.

The fix gives the far loads of such a buffer a copy of it, placed among them
and driven from the same net. Layout b split every buffer with a load whose
straight line crossed an SRAM, including horizontal crossings that Metal5
serves and buffers high in the tree, and the levels below those lost their
balance. Layout c split only loads above and below an SRAM; the detour went,
but the three splits above the lowest level left a band of gated branches in
datapath 1 0.03 ns late. The builder's bound changed nothing in layout d,
since it already reported 79 ps of skew before routing. Layout e splits only
buffers whose far loads are leaf buffers or registers: ``clkbuf_6_0__f`` and
``clkbuf_6_20__f``, three loads in all. It is B0's layout.

::

    buffer                  loads   moved       (cts/split_branches.rpt)
    clkbuf_6_0__f_clk_dmd   5       1
    clkbuf_6_20__f_clk_dmd  5       2

    PASS  clk_dmd spare flop within 150 um     40 spare flops for 2987 registers, farthest 141.5 um from u_datapath1.u_diversity.g_ensemble\[0\].packing_q\[5\]$_SDFF_PP0_, 0 registers beyond
    PASS  pclk spare flop within 150 um        10 spare flops for 241 registers, farthest 110.2 um from u_rst_apb_sync.s1$_DFF_P_, 0 registers beyond
    PASS  spare gate within 150 um             486 spare gates, farthest 109.1 um from u_datapath1.u_derotator.sample_i_q\[3\]$_DFF_P_, 0 registers beyond
    PASS  utilization                          52.7% (457931 of 868297 um2 of rows, 52.0% to 53.0%)
    PASS  spare area                           2.06% of the standard-cell area (536 cells, 9448 um2), at least 2%
    PASS  clock skew clk_dmd                   0.152 ns, at most 0.20
    PASS  clk_dmd slow mean arrival    1.287 ns against 1.248 ns, moved +0.039 ns, at most 0.1 ns

Gate-on-D trial on layout e
---------------------------

``make DESIGN=b0 trial-gate-on-d`` puts the nearest free spare AND2 (then
MUX2) on D of the four worst registers of each group under 0.5 ns at
7.407 ns, routes and times them:

================ ======== ===================== =====================
group            before   AND2: after, farthest MUX2: after, farthest
================ ======== ===================== =====================
SRAM read        +0.183   -0.009 ns, 29 um      -0.043 ns, 35 um
L1 derotator     +0.249   +0.036 ns, 31 um      -0.056 ns, 37 um
L3 loop filter   +0.395   -0.341 ns, 105 um     -0.324 ns, 101 um
estimators       +0.392   +0.022 ns, 87 um      -0.014 ns, 88 um
demapper         +0.345   -0.096 ns, 103 um     -0.129 ns, 107 um
error register   +0.388   +0.107 ns, 95 um      +0.071 ns, 98 um
================ ======== ===================== =====================

The four L3 samples are ``u_nco.g_context[0..3].phase_q[23]`` of datapath
0, whose D pins one ``sg13g2_xnor2_1`` drives (fanout 4). The trial hangs
four detours on that driver at once and its output slew reaches 0.70 ns. An
AND2 on ``g_context[2].phase_q[23]`` alone (``TRIAL_ENDPOINTS``) left
+0.138 ns at 59 um. Against r32 the AND2 count of groups with positive slack
is the same (three of six) and MUX2's too (one), the SRAM read and L1 gained
and the demapper lost. The lattice holds 22 inverters where r32 had 46,
since the two ``pclk`` flops came out of the same budget.

Sign-off
--------

Run r39 signed off layout e at both grades: setup +1.312 ns at 8.51 ns and
+0.209 ns at 7.407 ns, hold +0.085 ns, 25.36 and 28.99 mW with the enables
at reset and 25.08 and 28.66 mW with all three set, and B0's abstract equal
to A0's. Release 1.5's B0 (run r34) gave +1.297 and +0.194 ns, +0.082 ns,
25.35 and 28.96 mW.

Not run: layouts a to d through sign-off, and any split rule other than
those above.
