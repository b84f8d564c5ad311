r06: the A1 change tried on the A0 layout
=========================================

The plan tries A1 on the A0 database before A0 is final, so that a missing
spare can still be added. We wrote the change as a script on the routed
database (``flow/eco_a1.tcl``): each gate of the erasure compares, the erasure
ANDs and the lock-loss flags takes the nearest free spare of its kind, its
inputs come off the spare ties, and only the touched nets are routed again.

First try, on the signed-off layout of r04
------------------------------------------

The change routed cleanly but missed setup:

::

    scene        setup_wns setup_tns  hold_wns  hold_tns
    func_slow       -0.423    -0.851     0.125     0.000
    into u_datapath*.u_strip_loop.error_q*   0.113   (A0 kept 1.060)

    1    0.090    1.157    0.936   11.519 ^ _23278_/Y (sg13g2_nor2_1)
    1    0.084    0.538    0.779   12.298 ^ spare_gate_107/X (sg13g2_and2_1)
                   0.121    0.001   12.667 ^ pslverr (out)

The APB path into ``pslverr`` took an AND2 721 um from control, because the
control group held 3 AND2 where the flags need 15. The loop groups held 10
NOR2 where the two compares need 16, so six came from the grid up to 268 um
away, and the groups themselves stood 130 to 150 um from the error
registers. They had been placed after the first global placement, and the
timing-driven placement that followed moved the loops.

Fix
---

Each group now holds the mix that the A1 netlist needs, with some margin
(beside each loop 58 gates by the derotated registers and 38 by the error
registers, beside control 42 gates and four ``pclk`` flops). The spares are
placed after timing-driven placement, and the chains are stitched after
them. The script takes each erasure AND nearest its own error register.

While reading the clock figures of the new layout we found that the
project's own target check extracted the routed layout but never read the
extraction back, so its clock arrivals carried no wire delay. Its skew
figures of r04 (0.183 ns) and r05 (0.216 and 0.236 ns) were therefore
wrong; with the wires, the layout of this run gives 0.132 ns at 1,240 um and
0.124 ns at 1,217 um. The check now reads the extraction back. Since the
skew was the only reason r05 was not adopted, the outline now takes the
height that puts the rows at 53%.

=================================== ============ ============ ============
figure                              r04 layout   1,240 um     1,217 um
=================================== ============ ============ ============
A0 setup, func slow (ns, flow)      +0.752       +0.772       +0.794
A0 hold, func fast (ns, flow)       +0.033       +0.057       +0.076
A0 into error registers (ns)        +1.060       +0.815       +0.812
A0 rows used                        51.1%        51.3%        53.0%
A0 clk_dmd skew, own check (ns)     0.183 [*]_   0.132        0.124
A1 setup, func slow (ns, flow)      -0.423       +0.554       +0.532
A1 hold, func fast (ns, flow)       +0.033       +0.057       +0.072
A1 spares used, farthest (um)       142, 721     142, 123     142, 104
A1 nets routed again                314          299          295
A1 router, antenna violations       0, 0         0, 0         0, 0
=================================== ============ ============ ============

.. [*] without wire delay, see above

On the 1,217 um layout the A1 netlist was proved equal to A1's RTL by the
equivalence checker (scan held off), and A1's netlist against A0's RTL was
found different, with the error gating as the first suspect. The XOR of
every layer below Metal1 and of the placed cells found no difference, and
the frozen check of the sign-off command found no cell added, removed,
resized or moved. A1's testbench and its whole sign-off come with run r08.
