r29: A2 signed off on both designs
==================================

A2 was made by ``make a2`` and ``make DESIGN=1k a2`` from A1's routed
database of each design, with the gate in the overlay registers' scan
multiplexers (run r28) and the wiring of the touched nets kept, and its
patched copies were synthesized for sign-off's gate simulation. The three A2
levels ran side by side with ``--record``, which wrote their rows into the
copies' records (now ``eco/a2/signoff.csv``):

::

    SIGNOFF PASS tdmd_a2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tdmd_a2_135: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tdmd_1k_a2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=========================== ============ ============ ============ ============ ============ ============
figure                      tdmd_a1      tdmd_a2      tdmd_a1_135  tdmd_a2_135  tdmd_1k_a1   tdmd_1k_a2
=========================== ============ ============ ============ ============ ============ ============
setup, func slow (ns)       +0.752       +0.749       +0.230       +0.230       +0.633       +0.633
hold, func fast (ns)        +0.079       +0.079       +0.079       +0.079       +0.066       +0.066
power at the workload (mW)  25.127       25.150       28.725       28.751       25.293       25.324
wire length (um)            1,367,700    1,374,900    the same     the same     1,190,100    1,198,500
=========================== ============ ============ ============ ============ ============ ============

The A1 columns are the recorded figures of runs r21 and r26. At 117.5 MHz
the standard block's worst path is still A1's APB read from ``paddr[9]``
through A1's spares into ``prdata[5]``, at +0.7495 ns against A1's
+0.7517 ns. A2 changes no cell or net of that path; the 2 ps were not traced
to a net. At 135 MHz and on the derivative the worst path is the SRAM read,
as in A1. Power rose by 0.02 to 0.03 mW
with the new gates and wire. On each A2 level the bench covers 100% of lines
and 99.2% of branches and catches 29 of 30 mutants over all modules (the
survivor is the known one at lane entry 8's finish gate) and 20 of 20 in
control logic, 18 of them by the locked bench alone (the lockstep testbench
catches the two ``config_take_q`` mutants, as in release 1.3).

Own checks, each design (``make a2-own-checks``):

::

    PASS: 0 layers or checks differ                  (XOR below Metal1 against A0)
    layers that differ from A1: Metal2 Via1 Via2 Metal3 Via3 Metal4                  (standard)
    layers that differ from A1: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5      (derivative)
    EQUIVALENCE PASS                                 (final A2 against the RTL with all three changes)
    EQUIVALENCE FAIL: the netlist differs from the RTL   (against A1's RTL, required)
    EQUIVALENCE FAIL: the netlist differs from the RTL   (the dm_slot copy against A2's RTL, required)
    PASS  26 spares taken, every one listed, no cell added, removed or changed
    PASS: 199 labels alike on 3 layers               (A2's text labels against A0's)
    SCAN SHIFT PASS: 8 chains, 3 patterns each
    XCHECK PASS                                      (four-state, A2's final netlist)

The ECO routed 75 nets again on the standard block and 78 on the
derivative, with no router, antenna or wiring fault. Metal5, Via4 and the
top metals of the standard block are A1's. On the derivative two nets
change Metal5 and Via4: ``strip_imag_q[2]`` of datapath 1, which ran on
Metal5 to the scan input of an overlay register and lost that pin, and the
new scan-input net of that register, whose AND stood 330 um away in the
corner where the spares are few, which the router took up to Metal5 beside
its Metal3 guides.

Not done in this run: the release run from a clean clone (r30), and CI.
