r22: release 1.2
================

A clean clone of commit 498991c, with the locked files beside it, ran
``make all``, ``make handoff-check`` (A0's and A1's packages),
``make signoff SIGNOFF_FLAGS=--release``, every bad-input target, the power
comparison with release 1.1 (a checkout of commit 7bff322 built again with
its power run) and ``make clock-latency``. Every step exited 0:

::

    SIGNOFF PASS tdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_135: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1_135: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s      (each level against runs r20 and r21)
    SCAN SHIFT PASS: 8 chains, 3 patterns each
    XCHECK PASS
    PASS: 0 layers or checks differ
    EQUIVALENCE PASS      (A1's erasure step, and A1 against its RTL)
    PASS hand-off package (0 failed)                  (A0 and A1)
    into u_datapath*.u_strip_loop.error_q*           0.940     0.600  PASS
    out of u_datapath*.u_derotator.derotated_*       0.778     0.300  PASS

The figures equal those of runs r20 and r21 to the last digit: setup
+1.3337 and +0.23067 ns (A0 at 8.51 and 7.407 ns), +0.75166 and +0.22995 ns
(A1), hold +0.079404 ns (A0) and +0.079156 ns (A1), power 25.137 and
28.736 mW (A0), 25.127 and 28.725 mW (A1), 456,305 um2 of cells at 52.6% of
the rows, and mean clock arrivals of 1.274, 0.792 and 0.523 ns on
``clk_dmd`` and 0.821, 0.507 and 0.329 ns on ``pclk`` at the slow, typical
and fast corners, with every SRAM clock pin inside its corner's lead window.
``make power-compare`` gave release 1.2 at 25.137 mW against 24.697 mW for
release 1.1, +0.440 mW.

A1's ECO used 143 spares and routed 300 nets again. The README of commit
498991c gave 142 spares, the count of trial 10 of run r19; the documents now
give 143.

Each bad-input target failed its check as it must: ``check-placed-bad``,
``check-spares-bad``, ``scan-sim-bad``, ``xcheck-sim-bad``,
``check-targets-bad``, ``a1-equiv-bad``, ``a1-equiv-erasure-bad``,
``a1-xor-bad``, ``handoff-check-bad``, ``a1-handoff-check-bad``,
``clock-latency-bad``, ``current-density-bad``, ``metal-density-bad`` and
``power-compare-bad``. ``power-groups-bad`` reads a power run of release 1.0
and belongs to run r13, so it was not run here.

CI (``.ci/run`` with an empty HOME) passed on commit 498991c in 10.3
minutes, the early sign-off of A1 on its routed layout included.
