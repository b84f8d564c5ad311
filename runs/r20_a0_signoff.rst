r20: A0 of release 1.2 signed off at both grades
================================================

The RTL of commit 983d347 and the flow of trial 11 of run r19 (commit
deb393b and the sign-off targets after it) went through the whole flow once,
and ``make signoff SIGNOFF_FLAGS=--record`` ran the project's own checks and
the sign-off of ``tdmd`` (8.51 ns) and ``tdmd_135`` (7.407 ns) side by side
on the same GDS and netlist. Both gave SIGNOFF PASS and recorded their
figures in ``runs/signoff.csv``:

::

    SIGNOFF PASS tdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdmd_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The console logs of this run stayed in the build folder, which is not kept;
the figures below are the recorded rows and the own checks' reports as they
were read after the run. Run r22 repeats all of it from a clean clone.

=================================== ============= ============= =============
figure                              1.1 (r15)     r20, 8.51 ns  r20, 7.407 ns
=================================== ============= ============= =============
setup, func slow (ns)               +0.864        +1.334        +0.231
worst setup path                    SRAM read     ``paddr`` to  SRAM read
                                                  ``prdata``
hold, func fast (ns)                +0.057        +0.079        +0.079
power at the workload (mW)          24.70         25.14         28.74
power limit (mW)                    26.5          26.5          30.4
cell area (um2)                     456,654       456,305       456,305
rows used                           52.6%         52.6%         52.6%
cells placed                        30,099        29,836        29,836
cells from synthesis                24,832        25,106        25,106
wire length (um)                    1,325,950     1,356,250     1,356,250
timed endpoints                     16,933        16,933        16,933
=================================== ============= ============= =============

The standard grade gains 0.47 ns over release 1.1, because the SRAM read now
has the early clock of the macros and timing repair took every path to
7.407 ns. Its worst path is the APB read into ``prdata``, whose budget the
port constraints fix. At the fast grade the worst path is the SRAM read into
``read_word_q``, as in 1.1.

The fast grade's nearest endpoints by path group, from
``scripts/path_groups.tcl`` with ``MARGIN=0.5`` on this run's slow-corner
extraction at 7.407 ns (the script's own session, up to 0.03 ns below
sign-off's figure):

==================== =========
group                worst (ns)
==================== =========
SRAM read            +0.206
L1 derotator         +0.268
L3 loop filter       +0.284
estimators           +0.363
demapper             +0.433
A1 error reserve     +0.941 (bound 0.6)
==================== =========

Own checks, all passed:

* scan shift through all eight chains;
* four-state simulation of the control outputs after reset (XCHECK PASS);
* the targets that sign-off does not measure (``make check-targets``): spare
  area 2.13%, farthest flop 129.3 um from a spare, skew 0.157 ns on
  ``clk_dmd`` and 0.045 ns on ``pclk``;
* ``make clock-latency``, 15 of 15 items: the mean arrival at the registers
  against release 1.0's and the SRAM clock lead;
* the proof of the placed netlist against the RTL (EQUIVALENCE PASS);
* ``make a1-reserve`` at 7.407 ns: +0.940 ns into the error registers
  (bound 0.6) and +0.778 ns out of the derotated registers (bound 0.3);
* ``make handoff-check``: the package read back, 0 failed.

================ ========== ========== ========== ========== ========== ==========
clock            slow 1.0   slow 1.2   typ 1.0    typ 1.2    fast 1.0   fast 1.2
================ ========== ========== ========== ========== ========== ==========
``clk_dmd`` mean 1.248 ns   1.274 ns   0.773 ns   0.792 ns   0.511 ns   0.523 ns
``pclk`` mean    0.844 ns   0.821 ns   0.530 ns   0.507 ns   0.361 ns   0.329 ns
SRAM lead        -          0.417 to   -          0.255 to   -          0.166 to
                            0.426 ns              0.268 ns              0.179 ns
================ ========== ========== ========== ========== ========== ==========

The largest move of a mean arrival is +0.026 ns (``clk_dmd``, slow) and
-0.032 ns (``pclk``, fast), within the 0.1 ns of the plan, so the chip's tree
and port budgets stand. Each SRAM lead lies inside its corner's window
(0.35 to 0.60, 0.20 to 0.40 and 0.12 to 0.30 ns).

``make ir`` at 0.5 toggles a cycle on every net at 7.407 ns drew 93.17 mW
and dropped 1.622 mV (0.135%) on VDD and 1.413 mV (0.118%) on VSS.
``make current-density`` on the fast grade's sign-off run put the worst grid
segment at 13.35% of its limit at the workload (a Metal1 finger) and 11.75%
at 0.5 toggles (a strap).

The mutants check passed with 29 of 30 mutants of the datapath and 20 of 20
of the control caught; with the locked bench alone 29 of 30 and 18 of 20.
The lockstep testbench beside the locked one kills the two ``config_take_q``
mutants. The survivor is the clock of lane entry 8's finish gate inverted,
which shows only in the soft-bit fields while ``softK_valid`` is low, where
the specification defines no value. Coverage: 100% of lines and 99.1% of
branches.

``make power-compare`` against release 1.1's power run is in the README
(Release 1.2).
