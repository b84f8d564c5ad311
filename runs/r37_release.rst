r37: release 1.5
================

A clean clone of commit 7280396, with the locked files beside it, ran the
same steps as run r35 and one more, ``make b0-step-equiv``: ``make all``
(25 minutes), ``make handoff-check`` for each design, ``make signoff
SIGNOFF_FLAGS=--release`` (eleven levels four at a time with every design's
and respin's own checks, both A0 netlist digests and the identity against a
build of commit 498991c; 50 minutes, with at most 30 GB in use), the locked
bench in the four-state simulator on each design, the mutants of A2's gate
and of B0's enables, B0's model check, B0's step proofs, B0's bench at both
grades, every bad-input target on each design and ``make clock-latency`` on
each, 122 minutes in all. Every one of the 67 steps exited 0.

Against release 1.5's first cut (commit 56bc643, run r35) the commit adds
B0's step proofs, two runs of B0's bench (``reset_lost_en`` and
``lost_en_race``, also in B0's sign-off bench) and records. No design,
constraint, layout script or limit changed.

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
    ABSTRACT PASS build/b0/handoff/tdmd.lef against build/handoff/tdmd.lef
    power_mw=25.057 / 28.629                         (B0, every enable set)
    mutants of the A2 gate on design.json, runs overlay_gate: 5 of 5 killed
    mutants of B0's enables on design_b0.json, 13 runs: 8 of 8 killed
    STEP EQUIVALENCE PASS                            (B0's units, 16 jobs with their bad inputs)
    B0's bench on design_b0.json: 13 runs pass
    B0's bench on design_b0_135.json: 13 runs pass
    build/synth/tdmd_synth.v: OK                     (the standard netlist's digest, release 1.2)
    build/1k/synth/tdmd_synth.v: OK                  (the derivative's, release 1.4)
    PASS: 0 layers or checks differ                  (the standard GDS on every layer against 498991c)
    clock_latency: 15 passed, 0 failed               (each design)

=================== ========== ========== ========== =========== ========== ===========
figure              tdmd       tdmd_135   tdmd_a1    tdmd_a1_135 tdmd_a2    tdmd_a2_135
=================== ========== ========== ========== =========== ========== ===========
setup slack (ns)    +1.3337    +0.23067   +0.75166   +0.22995    +0.74947   +0.22995
hold slack (ns)     +0.079404  +0.079404  +0.079156  +0.079156   +0.079156  +0.079156
power (mW)          25.137     28.736     25.127     28.725      25.150     28.751
=================== ========== ========== ========== =========== ========== ===========

=================== ========== ========== ========== =========== ===========
figure              tdmd_1k    tdmd_1k_a1 tdmd_1k_a2 tdmd_b0     tdmd_b0_135
=================== ========== ========== ========== =========== ===========
setup slack (ns)    +0.63291   +0.63332   +0.63322   +1.2974     +0.19438
hold slack (ns)     +0.065763  +0.065763  +0.065763  +0.082335   +0.082335
power (mW)          25.287     25.293     25.325     25.346      28.959
=================== ========== ========== ========== =========== ===========

Every figure equals run r35's. The routed DEFs of the standard block and
of B0 from the clone are byte for byte those of the working builds.

At a release, sign-off judges coverage and mutants by each level's main
bench alone, which for B0 is the locked bench at CONTROL's reset value. B0's
draw then keeps 27 of 30 mutants caught (26 needed) and 18 of 20 in the
control draw (14 needed). The survivors are the undecided case match of
CONTROL and the finish gate's inverted clock of lane entry 8, both in the
release history, ``u_datapath1.config_overlay_en_q`` stuck at 0, and the two
inversions of ``config_take_q``, which the lockstep bench kills outside a
release (since release 1.2). The locked bench cannot see the stuck enable
copy because it never sets CONTROL. B0's own bench kills it in sign-off
without ``--release`` (run r34 caught 28 of 30, with only the case match and
the finish gate left), and ``overlay_en_stuck0`` of ``tests/b0_mutants.sh``,
which holds the gate of both datapaths at 0, is killed in 10 of 13 runs.
