r16: A1 of release 1.1
======================

A1 was made again from A0 of run r15 by its own ECO script (``make a1``),
each step proved against its patched RTL, and signed off with ``--record``
as the second half of the ``make signoff`` of run r15 (working tree at
commit 101b3c4). Both patch sets applied to the gated RTL unchanged, the
lock-loss set with an offset of 52 lines in ``tdmd_regs.sv``.

The first try stopped in the erasure step:

::

    Error: eco_a1.tcl, 236 no room on u_datapath1.u_derotator.derotated_i_q[8] for 1 loads, nor for a buffer

On the gated layout that register's output already drove eight loads, with
no repair buffer behind it, so there was room neither for the compare nor
for the spare buffer that run r11 hangs on a full register. The ECO now lets
that spare buffer take over the load nearest to it as well, so that the
register keeps eight and the buffer drives the moved load and the compare.
Here the moved load was the scan data pin of the next flop of the chain:

::

    a1: u_datapath1.u_derotator.derotated_i_q\[7\]$_DFF_P_/SCD moves from u_datapath1.u_derotator.derotated_i_q[8] to spare spare_gate_153
    a1: 144 spares used, 304 nets routed again

A second stop came first, on the working tree before commit 101b3c4: the ECO
took every cell with a scan enable for a register, and the APB words' new
clock gates have one too, so it looked for a reset pin on a gate. It now
knows a register by its scan data pin.

::

    EQUIVALENCE PASS      (netlist after the erasure step against the RTL with the erasure alone)
    EQUIVALENCE PASS      (final netlist against the RTL with both changes)
    PASS: 0 layers or checks differ
    SCAN SHIFT PASS: 8 chains, 3 patterns each
    PASS  frozen       7 of 7 items passed, 211 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tdmd_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================== ============= ============= =============
figure                              A1 (r11)      A0 (r15)      A1 (r16)
=================================== ============= ============= =============
setup, slow (ns)                    +0.754        +0.864        +0.733
worst setup path                    paddr[11] to  SRAM read     paddr[8] to
                                    prdata[7]                   pslverr
hold, func fast (ns)                +0.078        +0.057        +0.057
power, workload (mW)                31.10         24.70         24.68
cell area (um2)                     458,709       456,654       456,654
wire length (um)                    1,351,214     1,325,950     1,336,410
spares used                         139 gates,    -             140 gates,
                                    4 flops                     4 flops
nets routed again                   315           -             304
=================================== ============= ============= =============

A1's goals item reads ``power_mw: 24.683 (at most 26.5)``. The frozen check
found no cell added, removed, resized or moved, and the spare flops of the
flags sit on leaves of the ``pclk`` tree that no gate drives. A1's worst setup
path is the APB write decode into ``pslverr``, with 0.733 ns to spare against
the 8 ns budget at each end.
