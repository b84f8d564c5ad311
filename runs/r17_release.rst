r17: release 1.1
================

A clean clone of commit 3e89b61, with the locked files beside it, ran
``make all``, ``make handoff-check``, ``make signoff SIGNOFF_FLAGS=--release``,
every bad-input target and the power comparison with release 1.0. Every step
exited 0:

::

    SIGNOFF PASS tdmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tdmd_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s      (A0 against run r15, A1 against run r16)
    PASS  goals        3 of 3 items passed, 0 s
    SCAN SHIFT PASS: 8 chains, 3 patterns each
    XCHECK PASS
    clock_latency: 12 passed, 0 failed
    PASS: 0 layers or checks differ
    EQUIVALENCE PASS      (A1's erasure step, and A1 against its RTL)
    PASS hand-off package (0 failed)                  (A0 and A1)

The figures equal those of runs r15 and r16 to the last digit: power 24.697
and 24.683 mW, setup +0.864 and +0.733 ns, hold +0.057 ns, 456,654 um2 of
cells, and mean clock arrivals of 1.217, 0.761 and 0.505 ns on ``clk_dmd``
and 0.779, 0.488 and 0.325 ns on ``pclk`` at the slow, typical and fast
corners. ``make power-compare`` gave release 1.1 at 24.697 mW against 31.118
mW for release 1.0, -6.422 mW.

Each bad-input target failed its check as it must: ``check-placed-bad``,
``check-spares-bad``, ``scan-sim-bad``, ``xcheck-sim-bad``,
``check-targets-bad`` (spare names lost, and a flop behind a gate named as a
spare), ``a1-equiv-bad``, ``a1-equiv-erasure-bad``, ``a1-xor-bad``,
``handoff-check-bad``, ``a1-handoff-check-bad``, ``clock-latency-bad``,
``current-density-bad``, ``metal-density-bad`` and ``power-compare-bad``.
``power-groups-bad`` reads a power run of release 1.0 and belongs to run
r13, so it was not run here.

The first release run, of commit 76a90a5, passed everything else the same way
but found the unknown-value check's bad input passing:

::

    3353.0 ns: read  0x018, prdata 0x01800000, pslverr 0
    XCHECK PASS

That input removes the reset of LOCK's ``lock_on``. Behind its word's clock
gate the field no longer stays unknown, because the gate's output rises from
unknown to high at the start of the simulation, which the simulator takes as
an edge that loads ``pwdata``. Commit 3e89b61 plants the fault in the slot
error bit instead, which only a reset or a clear sets to 0, and the check
fails on it (``FAIL  prdata unknown in 1 samples from 3503 ns``). The same
limit of the check, that it cannot show a missing reset behind a clock gate,
is listed in the README. The release run was then made again from the new
commit.

CI (``.ci/run`` with an empty HOME) passed on commit 76a90a5 in 4.3 minutes,
and on f8f57ed, the commit that first recorded this run, in 4.1 minutes.
