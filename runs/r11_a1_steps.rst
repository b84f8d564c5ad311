r11: A1 in two steps on the r10 layout
======================================

A1's changes now stand as two patch sets, the erasure and then the
lock-loss flags, and the ECO makes them in that order. It writes the netlist
once the erasure is wired, and each step is proved against the RTL with the
patches applied so far. This run made A1 from the routed database of run r10
and signed it off with ``--record`` (``make a1-own-checks`` and
``make a1-signoff SIGNOFF_FLAGS=--record``, working tree at commit 01d3334, on the A0 database of run r10).

The first try failed sign-off's fanout check:

::

    FAIL  electrical   13 of 19 items passed, 102 s
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_datapath0.u_derotator.derotated_q_q[12]$_DFF_P_/Q 9 (at most 8)

On the r10 layout that register already drove seven loads, and bits 13 to 9
each feed two compares of the erasure. On r07's layout the same bit had had
room. The ECO now takes each derotated bit from its Q where Q has room for
the compares it feeds, else from a repair buffer behind Q, else through a
spare ``sg13g2_buf_2`` hung on Q as a single load, and it stops before
routing if any net it touched drives more than eight loads. A copy of the
script that counted one load for every bit stopped there, naming
``derotated_q_q[12]`` with nine. The mended ECO took one spare buffer, 40 um
from the register.

::

    a1: 143 spares used, 306 nets routed again
    EQUIVALENCE PASS      (netlist after the erasure step against the RTL with the erasure alone)
    EQUIVALENCE PASS      (final netlist against the RTL with both changes)
    PASS: 0 layers or checks differ
    SCAN SHIFT PASS: 8 chains, 3 patterns each
    PASS  electrical   19 of 19 items passed, 107 s
    PASS  frozen       7 of 7 items passed
    SIGNOFF PASS tdmd_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=================================== ============= ============= =============
figure                              A0 (r10)      A1 (r08)      A1 (r11)
=================================== ============= ============= =============
setup, func slow (ns)               +0.813        +0.867        +0.754
worst setup path                    SRAM read     SRAM read     paddr[11] to
                                                                prdata[7]
hold, func fast (ns)                +0.078        +0.069        +0.078
hold, shift fast (ns)               +0.098        +0.106        +0.098
cell area (um2)                     458,709       459,274       458,709
wire length (um)                    1,339,157     1,349,400     1,351,214
power, workload (mW)                31.12         31.43         31.10
spares used                         -             138 gates,    139 gates,
                                                  4 flops       4 flops
nets routed again (frozen check)    -             299           315
=================================== ============= ============= =============

A1's worst setup path is now the APB read of STATUS bit 7, through the
STATUS decode and the read-back OR, with 0.754 ns to spare against the 8 ns
budget at each end. The frozen check found no cell added, removed, resized or
moved.

A1's bench with the erasure alone (``erasure`` and ``rotation_config`` in the
erasure's copy of the tree) passed before this run, and so did the two cases
that must end in a found difference: the final netlist against the RTL with
the erasure alone (``a1-equiv-erasure-bad``) and against A0's RTL
(``a1-equiv-bad``). They were run on the r07 layout and again in the release
run (r12).

Not judged by this run: the inside of the SRAM macros in DRC and LVS, metal
density, and a set and a clear of a lock-loss flag in the same ``pclk``
cycle, which the bench cannot time from the ports and only the model's
self-test covers.
