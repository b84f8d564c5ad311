r30: release 1.4
================

A clean clone of commit 9f9bdc7, with the locked files beside it, ran
``make all`` (both designs, A1 and A2 of each and the six packages, 17
minutes), ``make handoff-check`` and ``make DESIGN=1k handoff-check``,
``make signoff SIGNOFF_FLAGS=--release`` (43 minutes, 30 of them for the nine
levels four at a time, with at most 30 GB in use), ``make netlist-digest``,
``make identity`` against the build of commit 498991c of run r23, ``make
bench-sim`` and ``make bench-sim-1k``, ``tests/a2_mutants.sh`` on each
design, every bad-input target on each design, and ``make clock-latency`` on
each, 110 minutes in all. Every step exited 0:

::

    SIGNOFF PASS tdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a2_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k_a2: 30 passed; not applicable: lock, rebuilt, levels, faults
    into u_datapath*.u_strip_loop.error_q*           0.940     0.600  PASS     (standard, 7.407 ns)
    out of u_datapath*.u_derotator.derotated_*       0.778     0.300  PASS
    into u_datapath*.u_strip_loop.error_q*           1.358     0.600  PASS     (derivative, 8.51 ns)
    out of u_datapath*.u_derotator.derotated_*       1.358     0.300  PASS
    PASS: 0 layers or checks differ                  (A1 and A2 below Metal1 against A0, each design)
    PASS: 199 labels alike on 3 layers               (A1 and A2 against A0, each design; A0 against 498991c)
    PASS  143 / 144 spares taken, every one listed   (A1, standard / derivative)
    PASS  26 spares taken, every one listed          (A2, each design)
    EQUIVALENCE PASS                                 (each A1 step and A2, each design)
    EQUIVALENCE FAIL: the netlist differs from the RTL   (A2 against A1's RTL and the dm_slot copy, required)
    layers that differ from A1: Metal2 Via1 Via2 Metal3 Via3 Metal4                  (A2, standard)
    layers that differ from A1: Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5      (A2, derivative)
    SCAN SHIFT PASS: 8 chains, 3 patterns each       (each design, A0, A1 and A2)
    XCHECK PASS                                      (each design, A0 RTL, A1 and A2 netlists)
    A2 mutants: 5 of 5 killed                        (each design)
    clock_latency: 15 passed, 0 failed               (standard, against release 1.0)
    clock_latency: 9 passed, 0 failed                (derivative, its own latency)
    build/synth/tdmd_synth.v: OK                     (the standard netlist's digest)
    PASS: 0 layers or checks differ                  (the standard GDS on every layer against 498991c)
    8 passed, 0 failed                               (the locked bench in the four-state simulator, each design)

========================= =========== =========== =========== =========== =========== ===========
figure                    tdmd        tdmd_135    tdmd_a1     tdmd_a1_135 tdmd_a2     tdmd_a2_135
========================= =========== =========== =========== =========== =========== ===========
setup slack (ns)          +1.33370    +0.23067    +0.75166    +0.22995    +0.74947    +0.22995
hold slack (ns)           +0.079404   +0.079404   +0.079156   +0.079156   +0.079156   +0.079156
power at the workload     25.137 mW   28.736 mW   25.127 mW   28.725 mW   25.150 mW   28.751 mW
========================= =========== =========== =========== =========== =========== ===========

========================= =========== =========== ===========
figure                    tdmd_1k     tdmd_1k_a1  tdmd_1k_a2
========================= =========== =========== ===========
setup slack (ns)          +0.63291    +0.63332    +0.63331
hold slack (ns)           +0.065763   +0.065763   +0.065763
power at the workload     25.287 mW   25.293 mW   25.324 mW
========================= =========== =========== ===========

A first pass of this run, from commit 2a57d85, gave the same nine verdicts
and figures and passed every step but ``make a1-handoff-check-bad`` on both
designs. There the check failed the planted fault as it should, but the
target looked for an arrival gap of exactly 3.000 ps and the check printed
2.999 ps (standard) and 3.001 ps (derivative) on A1's package. Commit
9f9bdc7 matches the fault by its port-delay line (``max 3.403000``) and the
gap within rounding, and changes nothing else; this pass is from it.

Each level's figures equal its recorded row (sign-off's ``record`` check at
a release), so A0's and A1's equal release 1.3's (runs r20 to r22, r25 and
r26) and A2's those of run r29. The DEF of each design's route stage, A1 and
A2 from the clone is the same as the working build's. The hand-off check
read every package, each constraint file at its own corner against
sign-off's reading there.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit a2e5ffd,
whose CI files the release commit keeps) passed in 12.8 minutes, with A2's
bench on both designs at both grades, the mutants of its gate on both
designs, and its early sign-off on each design's routed A2.
