r21: A1 of release 1.2 signed off at both grades
================================================

Both patch sets of ``eco/a1``, made again on the release 1.2 RTL (commit
983d347), were applied by A1's ECO script to A0's routed database of run
r20 (``make a1``), each step proved against its patched RTL, and
``tdmd_a1`` and ``tdmd_a1_135`` were signed off side by side from the
patched copy of the tree with ``--record``, as the second half of the
``make signoff`` of run r20. Both gave SIGNOFF PASS and recorded their
figures in ``eco/a1/signoff.csv``:

::

    EQUIVALENCE PASS      (netlist after the erasure step against the RTL with the erasure alone)
    EQUIVALENCE PASS      (final netlist against the RTL with both changes)
    PASS: 0 layers or checks differ
    SIGNOFF PASS tdmd_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tdmd_a1_135: 29 passed; not applicable: lock, rebuilt, levels, faults, record

As for run r20, the console logs stayed in the build folder, which is not
kept; run r22 repeats the run from a clean clone.

=================================== ============= ============= =============
figure                              A1 1.1 (r16)  r21, 8.51 ns  r21, 7.407 ns
=================================== ============= ============= =============
setup, func slow (ns)               +0.733        +0.752        +0.230
worst setup path                    ``paddr`` to  APB read to   SRAM read
                                    ``pslverr``   ``prdata``
hold, func fast (ns)                +0.057        +0.079        +0.079
power at the workload (mW)          24.68         25.13         28.73
cell area (um2)                     456,654       456,305       456,305
cells from synthesis                24,874        25,118        25,118
wire length (um)                    1,336,410     1,367,700     1,367,700
spares used                         144           143           143
nets routed again                   304           300           300
=================================== ============= ============= =============

The ECO added, removed, resized and moved no cell (the frozen check), and
the router and antenna checks of the ECO found no violation. The XOR of
every layer below Metal1 against A0 found no difference. The scan shift
simulation of A1's final netlist passed through all eight chains.

A1 spends both reserves of run r20: the erasure compare hangs on the
derotated registers (+0.778 ns at 7.407 ns before the change) and the
lock-loss compare on the error registers (+0.940 ns before it). After the
ECO the fast grade's worst path is still the SRAM read, 0.001 ns below A0's,
so neither change reaches the period. At the standard grade A1's worst path
is the APB read into ``prdata``, 0.58 ns below A0's; this run did not break
that path down further.

The early sign-off of A1 at both grades on its routed layout
(``make a1-early``) gave a partial pass at both levels: the items that an
early run takes passed, and the rest are the full run's.
