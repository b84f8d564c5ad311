r27: release 1.3
================

A clean clone of commit dc45e94, with the locked files beside it, ran
``make all`` (both designs, A1 of each and the four packages, 12 minutes),
``make handoff-check`` and ``make DESIGN=1k handoff-check``,
``make signoff SIGNOFF_FLAGS=--release`` (28 minutes), ``make
netlist-digest``, ``make identity`` against the build of commit 498991c of
run r23, ``make bench-sim`` and ``make bench-sim-1k``, every bad-input
target on each design, and ``make clock-latency`` on each, 90 minutes in all. Every step
exited 0:

::

    SIGNOFF PASS tdmd_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    into u_datapath*.u_strip_loop.error_q*           0.940     0.600  PASS     (standard, 7.407 ns)
    out of u_datapath*.u_derotator.derotated_*       0.778     0.300  PASS
    into u_datapath*.u_strip_loop.error_q*           1.358     0.600  PASS     (derivative, 8.51 ns)
    out of u_datapath*.u_derotator.derotated_*       1.358     0.300  PASS
    PASS: 0 layers or checks differ                  (A1 below Metal1 against A0, each design)
    EQUIVALENCE PASS                                 (each A1 step, each design)
    SCAN SHIFT PASS: 8 chains, 3 patterns each       (each design)
    XCHECK PASS                                      (each design)
    clock_latency: 15 passed, 0 failed               (standard, against release 1.0)
    clock_latency: 9 passed, 0 failed                (derivative, its own latency)
    build/synth/tdmd_synth.v: OK                     (the standard netlist's digest)
    PASS: 0 layers or checks differ                  (the standard GDS on every layer against 498991c)
    8 passed, 0 failed                               (the locked bench in the four-state simulator, each design)

========================= =========== =========== =========== =========== =========== ===========
figure                    tdmd        tdmd_135    tdmd_a1     tdmd_a1_135 tdmd_1k     tdmd_1k_a1
========================= =========== =========== =========== =========== =========== ===========
setup slack (ns)          +1.33367    +0.23067    +0.75166    +0.22995    +0.63291    +0.63332
hold slack (ns)           +0.079404   +0.079404   +0.079156   +0.079156   +0.065763   +0.065763
power at the workload     25.137 mW   28.736 mW   25.127 mW   28.725 mW   25.287 mW   25.293 mW
bounding box (um2)        2,141,812   2,141,812   2,141,812   2,141,812   1,955,568   1,955,568
========================= =========== =========== =========== =========== =========== ===========

Each level's figures equal its recorded row (sign-off's ``record`` check at
a release), so the standard block's equal runs r20 to r22 and the
derivative's runs r25 and r26. The rows are at 52.6% (standard) and 52.5%
(derivative), the spares at 2.13% and 2.14% with the farthest flop 129.3 and
133.9 um from a spare flop, and the skew on ``clk_dmd`` at 0.157 and
0.130 ns.

The first try at this run, from commit bcb445b, started all six levels side
by side, and the machine ran out of its 48 GB: the kernel killed a process
of ``tdmd_a1`` after 446 s, and ``make signoff`` failed while the other five
gave SIGNOFF PASS. Commit dc45e94 starts the derivative's two levels once
the standard block's four have ended, and changes nothing else.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit bcb445b,
whose CI files dc45e94 keeps) passed in 7.6 minutes, with the derivative's
mutants and coverage, its flow through placement, the proof of its placed
netlist and its early sign-off at both levels.

Not run here: the power comparison with release 1.2, which run r25 made on
the same layout. The metal density of the derivative's GDS was measured on
the working build of the same layout (``make DESIGN=1k metal-density``):
Metal1 30.4%, Metal2 19.1%, Metal3 22.1%, Metal4 21.7%, Metal5 10.9% and
TopMetal1 8.8% of the L, with no fill of its own.
