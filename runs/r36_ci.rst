r36: CI on a clean clone of release 1.5's records
=================================================

The CI run of commit 1444b7a stopped after 11 minutes, in the early
sign-off of A1, with no space left on the device. The machine's build
caches of earlier runs (115 GB of working and release builds) had filled
the disk that CI shares, and CI's own folder was then about 4 GB. We
removed the caches and ran ``.ci/run`` again with an empty HOME, in a
clean clone of the same commit, with nothing else running.

======================== ==========
item                     figure
======================== ==========
exit status              0
wall time                14.6 min
CPU time (user)          44.8 min
largest build folder     5.9 GB
======================== ==========

The last lines of the log::

    SIGNOFF PARTIAL tdmd_b0_135 (not signed off): 3 passed; not applicable: lock, placement; ...
    CI took 14 min
    real    14m36.906s

CI is now inside its aim of 20 minutes. The earlier figure of 26.9 minutes
(run r35) was taken while other runs shared the machine and before the
release commit moved sign-off's own mutants of B0 into ``make signoff``.
The lock check reads N/A in CI, because a clone holds no locked originals to
compare against.

The same CI on a clean clone of commit 586bcf8, which adds B0's step proofs
and two bench runs, passed in 16.8 minutes (exit status 0), again with
nothing else running.
