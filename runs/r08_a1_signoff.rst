r08: A1 signed off
==================

In the same clean clone as run r07, ``make signoff`` went on to A1: it
applied the three patches of ``eco/a1`` to a copy of the tree, regenerated
the A1 cases with the model, synthesized A1's RTL, made A1 from A0's routed
database with ``flow/eco_a1.tcl``, merged its GDS, ran the XOR against A0 and
the scan shift simulation on A1's netlist, and then the whole sign-off of
``signoff/tdmd_a1.toml`` from the copy, with ``--record``:

::

    PASS  bench        13 of 13 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  gatesim      18 of 18 items passed, 200 s
    PASS  frozen       7 of 7 items passed, 231 s
    PASS  rtl          7 of 7 items passed, 644 s
    PASS  drc          3 of 3 items passed, 1498 s
    SIGNOFF PASS tdmd_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=299

    XOR of build/a1/final/tdmd.gds against build/final/tdmd.gds below Metal1, 11 layers
    PASS  Activ.drawing        1/0      ... 0 differences
    PASS  instances of the top cell: 0 differ
    PASS: 0 layers or checks differ

The lock check has nothing to compare from the copy, whose parent holds no
locked files; the copy carries the same limits file, which the run includes.
A1's figures are recorded in ``eco/a1/signoff.csv``, which make puts in the
copy in place of A0's record.

=================================== ============= =============
figure                              A0 (r07)      A1
=================================== ============= =============
setup, func slow (ns)               +0.867        +0.867
APB paddr to pslverr, slow (ns)     +1.674 [*]_   +0.893
hold, func fast (ns)                +0.069        +0.069
hold, shift fast (ns)               +0.104        +0.106
cell area (um2)                     459,274       459,274
wire length (um)                    1,339,000     1,349,400
power, workload (mW)                31.44         31.43
static drop, VDD                    0.045%        0.045%
spares used                         -             138 gates, 4 flops
nets routed again                   -             296 (299 by the frozen check)
=================================== ============= =============

.. [*] the worst APB output path of A0, paddr[9] to prdata[11]

The worst setup path is the SRAM read into the diversity unit in both, so A1
leaves it alone. The APB output path into ``pslverr`` now passes the new AND,
and keeps 0.893 ns at the slow corner. The flow's own timing of A1 put the
worst clk_dmd path at +0.768 ns, an error register behind its erasure AND.

The second clean clone of run r07 (commit d750ee8) repeated A1 without
``--record``, and the record check compared its figures with
``eco/a1/signoff.csv``: ``SIGNOFF PASS tdmd_a1: 30 passed``. The third clone
(commit 8f6bceb) also ran the equivalence proof of A1's netlist against A1's
RTL (``EQUIVALENCE PASS``) and gave ``SIGNOFF PASS tdmd_a1: 30 passed`` again.

Not judged by this run: the inside of the SRAM macros in DRC and LVS, metal
density, the chip's share of the IR drop, and a set and a clear of a
lock-loss flag in the same ``pclk`` cycle, which the bench cannot time from
the ports and only the model's self-test covers.
