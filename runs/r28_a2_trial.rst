r28: the A2 change tried on the A1 layouts
==========================================

A0 set no reserve and no spare group for A2, so we tried the change on A1's
routed database of each design before the RTL patch was final, as r06 did
for A1. The script (``flow/eco_a2.tcl``, ``make a2``) lists the free spares
near each gating point, wires the change, routes the touched nets and times
the paths that it loads at the design's fastest grade: 7.407 ns on the
standard block and 8.51 ns on the derivative. The figures below are the
flow's own extraction (setup at the slow corner, hold at the fast one).

Free spares
-----------

No ``pclk`` spare flop is left, so A2 has no enable bit (review finding R1).
Every free spare flop is on ``clk_dmd``. Within 150 um (Manhattan) of each
gating point, standard block:

::

    whole block: a21oi_1 50 and2_1 89 buf_2 52 inv_1 96 mux2_1 50 nand2_1 89 nor2_1 84 or2_1 63 xor2_1 57 flops 40
    datapath 0 overlay    at 363.3 663.4: a21oi_1 3 and2_1 6 buf_2 3 inv_1 6 mux2_1 3 nand2_1 6 nor2_1 6 or2_1 3 xor2_1 3; flops clk_dmd 3
    datapath 0 lock       at 187.4 311.8: a21oi_1 4 and2_1 5 buf_2 3 inv_1 4 mux2_1 4 nand2_1 5 nor2_1 4 or2_1 4 xor2_1 3; flops clk_dmd 2
    datapath 0 error_slot at 313.1 385.6: a21oi_1 1 and2_1 4 buf_2 2 inv_1 4 mux2_1 2 nand2_1 4 nor2_1 4 or2_1 1 xor2_1 1; flops clk_dmd 1
    datapath 1 overlay    at 752.6 169.7: a21oi_1 5 and2_1 5 buf_2 6 inv_1 9 mux2_1 5 nand2_1 4 nor2_1 3 or2_1 6 xor2_1 9; flops clk_dmd 1
    datapath 1 lock       at 214.8 131.4: a21oi_1 3 and2_1 5 buf_2 2 inv_1 5 mux2_1 3 nand2_1 6 nor2_1 3 or2_1 2 xor2_1 2; flops clk_dmd 1
    datapath 1 error_slot at 369.6 128.5: a21oi_1 2 and2_1 4 buf_2 2 inv_1 4 mux2_1 2 nand2_1 4 nor2_1 4 or2_1 4 xor2_1 2; flops clk_dmd 2
    free spare flops by clock: clk_dmd 40

The derivative has 36 free flops, all on ``clk_dmd``. Near datapath 1's
overlay registers, in the bottom right corner, it has no free MUX2, buffer or
flop within 150 um, and the gates there came from up to 330 um away.

Gate form
---------

Three forms were tried on the standard block. In each the lock bit comes
from three MUX2 beside the lock registers, selected by ``error_slot``.

1. An AND2 per overlay bit on D, the one nearest to the register, with the
   slot bits straight from Q: setup into the overlay register -0.029 ns
   (datapath 0) and -0.071 ns (datapath 1), and -0.005 ns out of
   ``error_slot``, whose Q took the long wire to the multiplexers.
2. The spare that adds the least wire between the data's driver and the
   register, an AND2 or a MUX2 with A0 tied low, and each slot bit through
   a spare buffer beside its register: ``error_slot`` recovered (+0.237 ns),
   but datapath 0 stayed at -0.060 ns. Every AND2 and MUX2 stands 95 to
   110 um from those registers (the grid pitch is 180 um), so each choice
   adds 186 um of wire or more:

   ::

       1    0.015    0.177    0.228    7.784 v _31630_/Y (sg13g2_o21ai_1)
       1    0.016    0.123    0.313    8.097 v spare_gate_660/X (sg13g2_mux2_1)
                      0.123    0.001    8.098 v u_datapath0.u_demapper.dm_overlay[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                       -0.060   slack (VIOLATED)

   The path starts at ``config_overlay_gain_q[3]`` and runs through the
   overlay multiplier; it had +0.487 ns in A1.
3. The gate in the register's own scan multiplexer: an OR2 of ``scan_en``
   and the inverted lock bit drives each overlay register's scan enable, and
   an AND of ``scan_en`` and the chain's data its scan input. Outside shift an
   unlocked carrier loads the held 0, and in shift both pins follow
   ``scan_en``. The data path to D is left as it was. This form was adopted.

========================================== ================= ================= =========
form (standard block, 7.407 ns)            into overlay reg  out of error_slot WNS
========================================== ================= ================= =========
1, AND2 on D, nearest                      -0.029 / -0.071   -0.005 / +0.301   -0.071
2, AND2 or MUX2 on D, least wire           -0.060 / +0.054   +0.237 / +0.445   -0.060
3, scan multiplexer                        +0.446 / +0.618   +0.242 / +0.442   +0.233
========================================== ================= ================= =========

Slack of the paths that A2 loads
--------------------------------

Form 3, before (A1) and after (A2), setup / hold in ns, datapath 0 and 1:

=============================== =========================== ===========================
paths                           standard, 7.407 ns          derivative, 8.51 ns
=============================== =========================== ===========================
out of the lock registers       4.660 / 0.169 -> 4.089 /    5.928 / 0.154 -> 5.350 /
                                0.201; 5.289 / 0.160 ->     0.187; 6.067 / 0.150 ->
                                4.375 / 0.199               5.262 / 0.198
out of ``error_slot``           0.377 / 0.192 -> 0.242 /    0.781 / 0.117 -> 0.653 /
                                0.225; 0.549 / 0.247 ->     0.156; 0.810 / 0.125 ->
                                0.442 / 0.277               0.680 / 0.162
into the overlay register       0.448 / 0.168 -> 0.446 /    0.892 / 0.167 -> 0.882 /
                                0.287; 0.632 / 0.230 ->     0.350; 1.229 / 0.217 ->
                                0.618 / 0.353               1.224 / 0.333
lock or ``error_slot`` to the   3.887 / 0.755;              4.986 / 0.806;
overlay register (new)          4.265 / 0.701               4.943 / 0.755
whole design                    +0.233 / +0.077 -> +0.233   +0.613 / +0.066 -> +0.613
                                / +0.077                    / +0.066
=============================== =========================== ===========================

The worst path of each design stays A1's (the SRAM read). The change takes
26 spare gates and no flop in each design (13 a datapath on the standard
block; on the derivative one more buffer where datapath 1's slot register
already drove eight loads, and none for ``scan_en``, whose leaf there had
room). 75 nets were routed again on the standard block and 78 on the
derivative, with no router, antenna or wiring fault.

Spares used and left, by kind (``make a2-spare-use``):

================ =============== =============== =============== ===============
cell             standard, used  standard, left  derivative,     derivative,
                                                 used            left
================ =============== =============== =============== ===============
``mux2_1``       11              39              11              35
``and2_1``       5               84              5               76
``buf_2``        6               46              6               41
``inv_1``        2               94              2               86
``or2_1``        2               61              2               78
``a21oi_1``      0               50              0               82
``nand2_1``      0               89              0               81
``nor2_1``       0               84              0               76
``xor2_1``       0               57              0               56
spare flops      0               40, all         0               36, all
                                 ``clk_dmd``                     ``clk_dmd``
================ =============== =============== =============== ===============

Masks
-----

The ECO routes its nets on Metal2 and Metal3. The first version destroyed
the wiring of every touched net, as A1's ECO does, and the every-layer XOR
against A1 then differed on Metal2 to Metal5 and Via1 to Via4: nine touched
nets (scan-chain neighbours, a lock register and long datapath nets) had run
on Metal4 or Metal5. The ECO now keeps the wiring of the nets it touches and
lets the router join the new pins and remove the branches to pins that left;
Metal5 and Via4 are then as in A1. The layers that still differ are listed
by ``make a2-layers``; see the sign-off record of A2 for the figures of the
final layout.

Not done in this run: sign-off's own extraction and checks (run r29), and
the proofs of the final netlists.
