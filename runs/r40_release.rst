r40: release 1.5.1
==================

A clean clone of commit 498aed8, with the locked files beside it, ran
``make all`` (28 minutes), ``make handoff-check`` for each design, ``make
signoff SIGNOFF_FLAGS=--release`` (eleven levels four at a time with every
design's and respin's own checks, both A0 netlist digests and the identity
against a build of commit 498991c; 59 minutes), the locked bench in the
four-state simulator on each design, the mutants of A2's gate and of B0's
enables, B0's model check, step proofs and bench at both grades, the
bad-input targets of each design and ``make clock-latency`` on each.
Of the 65 steps, 64 exited 0 in 159 minutes; the other is
``make power-compare-bad``, below.

::

    SIGNOFF PASS tdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a2_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_1k_a2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_b0: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_b0_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  pclk spare flop within 150 um        4 spare flops for 227 registers, farthest 168.5 um   (standard)
    OPEN  pclk spare flop within 150 um        4 spare flops for 227 registers, farthest 166.3 um   (derivative)
    ABSTRACT PASS build/b0/handoff/tdmd.lef against build/handoff/tdmd.lef
    power_mw=25.075 / 28.662                         (B0, every enable set)
    mutants of B0's enables on design_b0.json, 13 runs: 8 of 8 killed
    STEP EQUIVALENCE PASS                            (B0's units)
    B0's bench on design_b0.json: 13 runs pass
    B0's bench on design_b0_135.json: 13 runs pass
    PASS: 0 layers or checks differ                  (the standard GDS on every layer against 498991c)

Every sign-off figure equals run r39's, and the final DEFs of the three
designs are byte for byte those of the working builds. At a release,
sign-off judges B0's mutants by the locked bench alone: 27 of 30 caught
(26 needed) and 18 of 20 in the control draw, the same survivors as in run
r37.

``make power-compare-bad`` stopped at once, since it needs
``POWER_REFERENCE``, a built checkout of an earlier release, which this run
did not make; it was not run.

CI on a clean clone of the same commit, with an empty home and the release
run beside it on the machine, passed in 23.9 minutes (``.ci/run``).
