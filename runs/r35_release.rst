r35: release 1.5
================

A clean clone of commit 56bc643, with the locked files beside it, ran
``make all`` (the three designs, A1 and A2 of the standard block and the
derivative, and the nine packages, 27 minutes), ``make handoff-check`` for
each design, ``make signoff SIGNOFF_FLAGS=--release`` (eleven levels four at
a time, each design's and respin's own checks, B0's own checks with its
power with every enable set, both A0 netlist digests and the identity
against a build of commit 498991c that make made from that commit's own
files; 51 minutes, with at most 30 GB in use), the locked bench in the
four-state simulator on each design, the mutants of A2's gate on both
designs and of B0's enables, B0's model check and B0's bench at both grades,
every bad-input target on each design, and ``make clock-latency`` on each,
142 minutes in all. Every one of the 66 steps exited 0:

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
    SIGNOFF PASS tdmd_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_b0_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS: 0 layers or checks differ                  (A1 and A2 below Metal1 against A0, each design)
    PASS: 199 labels alike on 3 layers               (A1 and A2 against A0, each design; A0 against 498991c)
    EQUIVALENCE PASS                                 (each A1 step and A2, each design; B0's placed netlist)
    EQUIVALENCE FAIL: the netlist differs from the RTL   (A2 against A1's RTL and the dm_slot copy, required)
    layers that differ from A1: Metal2 Via1 Via2 Metal3 Via3 Metal4      (A2, each design)
    ABSTRACT PASS build/b0/handoff/tdmd.lef against build/handoff/tdmd.lef
    PASS  power        4 of 4 items passed   power_mw=25.057 / 28.629   (B0, every enable set)
    mutants of the A2 gate on design.json, runs overlay_gate: 5 of 5 killed
    mutants of the A2 gate on design_1k.json, runs overlay_gate: 5 of 5 killed
    mutants of B0's enables on design_b0.json, 11 runs: 8 of 8 killed
    build/synth/tdmd_synth.v: OK                     (the standard netlist's digest, release 1.2)
    build/1k/synth/tdmd_synth.v: OK                  (the derivative's, release 1.4)
    PASS: 0 layers or checks differ                  (the standard GDS on every layer against 498991c)

=================== ========== ========== ========== =========== ========== ===========
figure              tdmd       tdmd_135   tdmd_a1    tdmd_a1_135 tdmd_a2    tdmd_a2_135
=================== ========== ========== ========== =========== ========== ===========
setup slack (ns)    +1.33367   +0.23067   +0.75166   +0.22995    +0.74947   +0.22995
hold slack (ns)     +0.079404  +0.079404  +0.079156  +0.079156   +0.079156  +0.079156
power (mW)          25.137     28.736     25.127     28.725      25.150     28.751
=================== ========== ========== ========== =========== ========== ===========

=================== ========== ========== ========== =========== ===========
figure              tdmd_1k    tdmd_1k_a1 tdmd_1k_a2 tdmd_b0     tdmd_b0_135
=================== ========== ========== ========== =========== ===========
setup slack (ns)    +0.63291   +0.63332   +0.63322   +1.29738    +0.19438
hold slack (ns)     +0.065763  +0.065763  +0.065763  +0.082335   +0.082335
power (mW)          25.287     25.293     25.325     25.346      28.959
=================== ========== ========== ========== =========== ===========

Each level's figures equal its recorded row (sign-off's ``record`` check at
a release): A0's and A1's those of release 1.3, A2's of run r29 and, for the
derivative, r33, and B0's of run r34. The routed DEF of the standard block,
of B0 and of the derivative's A2 from the clone are byte for byte those of
the working builds. The hand-off check read every package, each constraint
file at its own corner against sign-off's reading there.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit 98935c4)
passed in 26.9 minutes while other runs shared the machine, against an aim
of 20. The release commit then took sign-off's own mutants of B0 out of CI,
since ``make signoff`` runs them and ``tests/b0_mutants.sh`` runs the enable
mutants in CI; that CI was not timed here.
