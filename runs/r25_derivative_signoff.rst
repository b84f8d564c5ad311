r25: A0 of the derivative signed off
====================================

The derivative's RTL (commit cc50432) and flow (commits ab60cff to e3b132f)
went through the whole flow at 8.51 ns, and ``make DESIGN=1k signoff
SIGNOFF_FLAGS=--record`` ran the project's own checks and the sign-off of
``tdmd_1k`` beside that of its A1 (run r26). A first whole run the same
hour, without ``--record``, had passed 29 checks and failed only ``record``,
since no row had been recorded yet. The recorded run:

::

    SIGNOFF PASS tdmd_1k: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=25.287 period_ns=8.51 setup_slack_ns=0.63291 hold_slack_ns=0.065763 ...

================================ ================== ==================
figure                           standard, 8.51 ns  derivative, 8.51 ns
                                 (run r20)          (this run)
================================ ================== ==================
setup, func slow                 +1.334 ns          +0.633 ns
hold, func fast                  +0.079 ns          +0.066 ns
power at the workload            25.14 mW           25.29 mW
bounding box                     2,141,812 um2      1,955,567 um2
rows used                        52.6%              52.5%
cell area                        456,305 um2        447,480 um2
cells from synthesis             25,106             24,727
wire length                      1,356,250 um       1,177,300 um
timed endpoints                  16,933             16,736
static IR drop at the workload   0.068%             0.060%
================================ ================== ==================

The standard layout is repaired for 7.407 ns, so at 8.51 ns its slack is
larger. The derivative is repaired for 8.51 ns alone.

Nearest endpoints by path group at 8.51 ns on this run's slow extraction
(``scripts/path_groups.tcl`` with ``MARGIN=1.2``):

==================== =========
group                worst (ns)
==================== =========
L1 derotator         +0.605
SRAM read            +0.614
L3 loop filter       +0.671
estimators           +0.799
demapper             +0.845
A1 error reserve     +1.359 (bound 0.6)
==================== =========

The SRAM read has +0.614 ns, above the plan's +0.35 to +0.45 ns, with the
SRAM clock leading the registers' mean arrival by 0.442 to 0.457 ns.
``make a1-reserve`` gave +1.358 ns into the error registers (bound 0.6) and
out of the derotated registers (bound 0.3).

Power at the workload by kind beside release 1.2's standard grade, both at
8.51 ns on the locked workload (``make DESIGN=1k power-compare`` against a
build of commit 498991c with its power run):

================================ ========= ======== ====== ====== ====== ==========
kind                             cells 1.2 cells 1k 1.2    1k     change change (%)
================================ ========= ======== ====== ====== ====== ==========
flip-flops                       3252      3244     9.379  9.340  -0.039 -0.4
clock tree buffers and inverters 704       714      3.902  3.845  -0.057 -1.5
clock gates                      157       157      0.414  0.412  -0.001 -0.3
other logic                      63195     60579    8.378  7.863  -0.515 -6.1
SRAMs                            8         4        3.064  3.827  +0.763 +24.9
total                            67316     64698    25.137 25.287 +0.150 +0.6
================================ ========= ======== ====== ====== ====== ==========

The plan put the SRAMs at about 3.93 mW and the block at about 26.0 mW. The
SRAMs came out at 3.83 mW, and the other logic took 0.52 mW less than the
standard layout, whose repair for 7.407 ns added cells. The block stays
1.21 mW under the limit of 26.5 mW, so the plan's fallback, a read data
register kept as a copy of its word, was not built.

Own checks, all passed: the scan shift through all eight chains, the
four-state check of the control outputs after reset (XCHECK PASS), the
placed netlist proved equal to the RTL (EQUIVALENCE PASS), and the targets
that sign-off does not measure:

::

    PASS  utilization          52.5% (447480 of 851696 um2 of rows, 52.0% to 53.0%)
    PASS  spare area           2.14% of the standard-cell area (817 cells, 9575 um2), at least 2%
    PASS  spare flop within 150 um   40 spare flops, farthest 133.9 um from u_datapath1.u_input.port_q_q\[0\]$_DFF_P_
    PASS  clock skew clk_dmd   0.130 ns, at most 0.20
    PASS  clock skew pclk      0.032 ns, at most 0.20
    PASS  clk_dmd slow SRAM lead     0.442 to 0.457 ns over 4 pins, within 0.35 to 0.60 ns
    PASS  clk_dmd typ SRAM lead      0.278 to 0.283 ns over 4 pins, within 0.20 to 0.40 ns
    PASS  clk_dmd fast SRAM lead     0.185 to 0.185 ns over 4 pins, within 0.12 to 0.30 ns

The derivative's mean clock arrival is its own: 1.251, 0.778 and 0.514 ns on
``clk_dmd`` and 0.819, 0.507 and 0.330 ns on ``pclk`` at the slow, typical
and fast corners. At 0.5 toggles a cycle on every net (``make DESIGN=1k
ir``, 70.67 mW at the typical corner) the static drop is 0.098% on VDD and
0.095% on VSS, and the grid's worst current at the workload is 11.6% of its
limit, on Metal1 (``make DESIGN=1k current-density``). Both hand-off
packages were read back by ``make DESIGN=1k handoff-check`` and
``a1-handoff``, 0 failed, and the bad copies failed as they must.

.. image:: ../doc/images/tdmd_1k_routed_r25.png
   :width: 480
   :alt: routed derivative (run r25)

The metal density of the derivative's GDS was measured after this run, on
the same layout, in the session of run r27 (the integration notes give it).
