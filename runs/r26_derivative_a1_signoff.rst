r26: A1 of the derivative signed off
====================================

A1 of the derivative was made from A0's routed database of run r25 by the
same ECO script and the same two patch sets as the standard block's A1
(the bench patches carry the derivative's design file too). It was tried on
A0's database before A0 was signed off, and signed off beside it:

::

    nets routed again        304
    router violations        0
    antenna violations       0
    SIGNOFF PASS tdmd_1k_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

============================= ============= =============
figure                        A0 (r25)      A1
============================= ============= =============
setup, func slow, 8.51 ns     +0.633 ns     +0.633 ns
hold, func fast               +0.066 ns     +0.066 ns
power at the workload         25.287 mW     25.293 mW
cell area                     447,480 um2   447,480 um2
wire length                   1,177,300 um  1,190,100 um
============================= ============= =============

A1 used 144 spares, added, moved and resized no cell, and its XOR of every
layer below Metal1 against A0 is clean (``PASS: 0 layers or checks
differ``). The erasure step's netlist is proved equal to the RTL with the
erasure alone, and A1's netlist to A1's RTL (EQUIVALENCE PASS, both). Its
scan shift through all eight chains passed. Sign-off's ``frozen`` check
held the ports, clock tree, placement, base layers, pins, pin order and
outline to A0's.
