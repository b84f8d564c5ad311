=====================
tdmd release history
=====================

Each release of ``tdmd`` is one commit. A clean clone of it is built to GDS,
with A1 and the hand-off packages, and signed off with ``--release`` in a
run of its own, and the release stays buildable from that commit. The README
gives the current release, 1.5.1, with the targets and results of every
design.

======= ============= ============================================ ========== ===========
release commit        adds                                         runs       release run
======= ============= ============================================ ========== ===========
1.0     2eb2148       the block at 117.5 MHz, A0 and the respin A1 r01 to r12 r12
1.1     3e89b61       clock gating for power                       r13 to r17 r17
1.2     498991c       the fast grade, 135 MHz on the same layout   r18 to r22 r22
1.3     dc45e94       the derivative with four 1024x32 SRAMs       r23 to r27 r27
1.4     9f9bdc7       the respin A2 on both designs                r28 to r30 r30
1.5     7280396       the stepping B0 of the standard block        r31 to r37 r37
1.5.1   498aed8       spare reach by clock, B0 with ``pclk``       r38 to r40 r40
                      spares of its own, document corrections
======= ============= ============================================ ========== ===========

Left unchecked
==============

These stay unchecked in the current release, on both designs unless an item
says otherwise:

* the inside of the SRAM macros, which DRC and LVS take as black boxes;
* current density at the fast corner's supply, above 105 C, as peak or RMS
  current, and in signal wires;
* one mutant of the gating that no test can see from the ports: the clock of
  lane entry 8's finish gate inverted, which loads that entry's overlay half
  a cycle early and shows only in soft-bit fields while ``softK_valid`` is
  low, which the specification leaves free. The lockstep testbench catches
  the two ``config_take_q`` mutants, but it counts in the ordinary runs and
  not at a release, where the locked bench alone binds;
* two branches, the else arms of the ``clk_dmd`` copies' ``take``, which the
  copies' gate leaves unreachable but in scan shift;
* a missing reset on a register behind a clock gate, which the four-state
  check after reset cannot show, because the simulator takes the gate
  output's first rise from unknown as an edge that loads a known value. The
  bench on the netlists from random starts, and the mutants' lost resets,
  still reach such registers;
* a set and a clear of a lock-loss flag in the same ``pclk`` cycle, which
  the bench cannot time from the ports and only the model's self-test
  covers. A flag set one cycle late is caught only through the committed
  seed;
* about 5% of the compare points of sign-off's own equivalence check (the
  demapper's outputs), which it settles by random cycles. The project's own
  proofs, of A0's placed netlist in CI and of both A1 steps, are complete;
* the lock check of A1 and A2, which has nothing to compare from a patched copy;
* the hand-off constraints against a sign-off run's own files. The package
  check holds each file to sign-off's reading of the same mode at the
  file's corner on the package's netlist and parasitics, and there they
  agree on every port; sign-off's runs extract their own parasitics and
  read the platform's Liberty, and there a reference register can be
  another one a few picoseconds of arrival away;
* the routing layers of A2's ECO nets. The global route keeps them on
  Metal2 and Metal3, but the router may leave its guides; the layers that
  differ from A1 are measured (``make a2-layers``), Via1 to Metal4 on both
  designs since run r33;
* the first symbol of each carrier after a reset under A2, whose overlay
  LLR is 0 however the lock thresholds are set. The bench checks it, and
  the integration notes state it;
* B0's whole RTL with its enables at 0 against A0's RTL, and at 1 against
  A2's. The equivalence checker holds only top inputs at a constant, so the
  claim is proved unit by unit where an enable enters a unit as a port
  (``make b0-step-equiv``): the carrier loop, demapper, estimator, datapath
  and configuration crossing at 0 against A0's, and the carrier loop and
  demapper at 1 against A2's. The datapath at 1 differs from A2's until the
  first configuration transfer, since its copies of the enables reset to 0.
  The proofs run one way (every behaviour of A0's or A2's unit is one of
  B0's), the estimator's added ``symbol_lock`` output is not compared alone,
  and the register file with CONTROL, its read-back and bit 1, and the top's
  wiring rest on B0's bench;
* one mutant of B0 that sign-off leaves undecided: CONTROL's case match stuck
  at 1 in the logic of ``overlay_en_next``. It changes the transfer
  register's copy of bit 2 only in a transfer whose mask leaves CONTROL out
  (a write of STICKY), which no copy takes, so by our reading no port can
  show it; sign-off's proof did not finish in its time. The equivalence
  checker, tried on its netlist, pairs registers from any start state and so
  reports the transfer register's input; it cannot decide the ports either;
* a lock flag lost only within the two STATUS polls around the write that
  sets CONTROL bit 1. B0's bench now writes bit 1 inside ``rst_dmd_n`` and
  races 22 such writes against lock falls (runs ``reset_lost_en`` and
  ``lost_en_race``), but polls cannot place a fall closer than four ``pclk``
  cycles, and three probe mutants that lose falls only in that window
  survive it. A write of bit 1 with ``presetn`` and ``rst_dmd_n`` asserted
  together is not made;
* a gate on D from B0's spares keeps positive slack at 7.407 ns in three of
  six tight groups for AND2 and one for MUX2 (run r38), and B0's NAND2,
  NOR2, OR2, A21OI, XOR2 and buffers stand at control alone. The trial takes
  the four worst registers of a group together, and in L3 those share one
  driver, so its L3 figure (-0.341 ns) counts four detours on one net; one
  AND2 there alone keeps +0.138 ns;
* the spare reach in Manhattan measure, which the own check does not bound:
  it measures straight lines between cell centres (``make spare-distance``
  reports both on B0);

Release 1.3 listed the hand-off constraints of the typical and fast corners,
which the package check read with the slow corner's Liberty and parasitics
alone, and whose budgets were compared with sign-off's at the slow corner
alone, and the text labels, which the identity XOR does not compare.
Release 1.4 reads each file with its own corner's Liberty and parasitics and
compares it with sign-off's reading at that corner, in every package, and
compares every text label of A1 and A2 with A0's and of the standard block
with release 1.2's (``make a1-labels``, ``make a2-labels``, ``make
identity``): 199 labels alike on each.

Release 1.5
===========

Release 1.5 is commit 7280396. It adds B0 and keeps every released level as
it was. Run r37 rebuilt the commit from a clean clone and gave SIGNOFF PASS
for all eleven levels with ``--release``, the same figures as run r35 on the
first cut, 56bc643.

What changed:

* B0 holds A1's erasure gate, A1's lock-loss flags and A2's overlay gate in
  its RTL, each behind a bit of CONTROL (0x02C), off after reset. CONTROL
  reads back the enables that the ``clk_dmd`` side holds, so that firmware
  sees what a ``presetn`` alone leaves (review finding B1), and names the
  stepping from tie cells.
* B0's spares lie on a lattice of 110 um reach and in clusters among the
  tightest registers, sized by a gate-on-D trial on A0's and B0's layouts
  (runs r31 and r32); its levels are ``tdmd_b0`` and ``tdmd_b0_135``.
* The derivative's A2 keeps A1's Via4 and Metal5 (run r33).
* ``make signoff`` runs all eleven levels, four at a time, and the own
  checks of every design and respin, both A0 netlist digests and the
  standard GDS's identity with release 1.2, whose build it makes itself.

Release 1.4
===========

Release 1.4 is commit 9f9bdc7. It adds the respin A2 to both designs, and
run r30 rebuilt the commit from a clean clone and gave SIGNOFF PASS for all
nine levels with ``--release``. Run r28 tried A2 on A1's layouts and chose the gate
form, and run r29 signed off the three A2 levels.

What changed:

* RTL, model and bench: the patch set ``eco/a2`` after A1's two. An
  unlocked carrier's overlay LLR is 0, by the lock that its previous symbol
  left. The bench run ``overlay_gate`` checks the locked satellite's LLR and
  an unlocked late copy by itself, and ``tests/a2_mutants.sh`` catches five
  mutants of the gate.
* Layout: ``flow/eco_a2.tcl`` makes A2 from A1's routed database with 26
  spare gates in each design and no flop, the gate in the overlay
  registers' scan multiplexers, and keeps the wiring of the nets it touches.
* Sign-off: nine levels, the A2 levels ``tdmd_a2``, ``tdmd_a2_135`` and
  ``tdmd_1k_a2`` beside the six of release 1.3, four at a time. The own
  checks of each respin now include the spare use, the labels and the
  four-state check; A2 adds its layers against A1 and the proofs against
  A1's RTL and of a ``dm_slot`` copy.
* Hand-off: A2 packages for both designs, with the respin's list of spares,
  and the per-corner reading of the constraints in every package.

Release 1.3
===========

Release 1.3 is commit dc45e94. It adds the derivative with four 1024x32
SRAMs and keeps the standard block as released in 1.2: its synthesized
netlist has release 1.2's digest and its GDS no difference on any of 35
layers against a build of commit 498991c (run r23). Runs r24 to r26 tried,
signed off and respun the derivative, and run r27 rebuilt the commit from a
clean clone and gave SIGNOFF PASS for all six levels with ``--release``.

What changed:

* Derivative: four ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` SRAMs, one an
  ensemble, on a bounding box of 1,759.68 x 1,111.32 um, with its own design
  file, SRAM wrapper, diversity unit, datapath and top in ``rtl/1k``, its
  own flow settings and the levels ``tdmd_1k`` and ``tdmd_1k_a1``.
* Flow: ``make DESIGN=1k`` builds the derivative in ``build/1k``. The
  floorplan, the early SRAM clock and the placed-design check find each
  macro's datapath, ensemble and bank from the diversity registers that
  drive it. ``make trial`` reports a placement's worst slack by path group
  and the congestion at the inner corner.
* Simulation: the assertions of the diversity and output units stay off
  until the reset is known, so every run of the locked bench exits 0 in the
  four-state simulator on both designs.
* Hand-off: one stand-alone constraint file for each mode, grade and corner,
  each read back in a plain timing session by the package check.
* Sign-off: ``make signoff`` runs all six levels and the own checks of both
  designs.

Release 1.2
===========

Release 1.2 is commit 498991c. It adds the fast grade to the block on
release 1.1's outline, pins and rows, so that one layout is signed off at
8.51 ns and at 7.407 ns. Each changed step was judged first on run r18
(release 1.1 timed at 7.407 ns) and run r19 (the tree at two buffer
distances). Runs r20 (A0) and r21 (A1) are the whole sign-off of the four
levels on one GDS and netlist of each, and run r22 rebuilt the commit from a
clean clone and gave SIGNOFF PASS for all four with ``--release``, its
figures equal to those of runs r20 and r21. The README's targets table keeps
release 1.2's figures for the standard block, which release 1.3 leaves
unchanged.

Power at the workload, by kind, at the standard grade beside release 1.1
(sign-off's power check, typical corner, the bench's workload run;
``make power-compare``, runs r17 and r20):

================================ ========= ========= ====== ====== ====== ==========
kind                             cells 1.1 cells 1.2 1.1    1.2    change change (%)
================================ ========= ========= ====== ====== ====== ==========
flip-flops                       3252      3252      9.297  9.379  +0.083 +0.9
clock tree buffers and inverters 719       704       3.850  3.902  +0.052 +1.3
clock gates                      157       157       0.410  0.414  +0.004 +1.0
other logic                      63497     63195     8.076  8.378  +0.302 +3.7
SRAMs                            8         8         3.064  3.064  -0.000 -0.0
total                            67633     67316     24.697 25.137 +0.440 +1.8
================================ ========= ========= ====== ====== ====== ==========

At the fast grade the same workload draws 28.74 mW, within the goal of
30.4 mW (the standard grade's 26.5 mW scaled with the clock).

What changed:

* RTL: L2 of the carrier loop writes each conditional negation as an
  inversion and a carry bit and builds zI - S and zI + S whole beside zI,
  each from a carry-save row, so that the overlay decision only selects
  between finished sums. The amplitude and noise averages are one
  three-term sum each. The function at the ports is unchanged, and the
  derotated and error registers keep what A1's two hooks need.
* Flow: synthesis builds for 8.51 ns with A1's reserves given as maximum
  delays, and timing repair takes the paths that need it to 7.407 ns. The
  constant SRAM pins share one tie cell for eight pins, where repair had
  given each its own (891 cells, 0.7% of the rows).
* Clock tree: each datapath's four SRAMs take their clock through a buffer of
  their own from a tap up the tree, 0.42 ns ahead of the registers' mean
  arrival at the slow corner, which gives the SRAM read its time and frees
  the hold buffers at the SRAM inputs. The root is an ``sg13g2_buf_8`` and
  the buffers stand up to 700 um apart.
* Hand-off: one functional constraint set per grade.
* Sign-off: four levels, ``tdmd`` and ``tdmd_a1`` at 8.51 ns with the
  standard limits and ``tdmd_135`` and ``tdmd_a1_135`` at 7.407 ns with the
  fast grade's. A lockstep testbench beside the locked one catches a
  configuration change that reaches one datapath a cycle late.

Release 1.1
===========

Release 1.1 is commit 3e89b61. Runs r13 and r14 found where release 1.0's
power went and tried the gated RTL through layout, and runs r15 (A0) and r16
(A1) signed it off. Run r17 rebuilt the commit from a clean clone and gave
SIGNOFF PASS for both with ``--release``, its figures equal to those of runs
r15 and r16.

Power at the workload, by kind (sign-off's power check, typical corner, the
bench's workload run; ``make power-compare``, runs r13 and r15):

================================ ============ ============ ======
kind                             1.0 (mW)     1.1 (mW)     change
================================ ============ ============ ======
flip-flops                       14.56        9.30         -5.26
clock tree buffers               5.32         3.85         -1.47
clock gates                      0.13         0.41         +0.28
other logic                      8.05         8.08         +0.03
SRAMs                            3.06         3.06         0.00
total                            31.12        24.70        -6.42
================================ ============ ============ ======

What changed:

* RTL: every register group that holds its value in most cycles takes its
  clock through a gate opened by its own load condition, 157 gates in all
  where 1.0 had 33. A datapath's configuration stage is gated by ``take``
  registered beside it, and fields whose data moves every cycle AND their
  data with the same condition. The specification lists every group and its
  condition.
* Clock tree: built through the gates, each gate moved to the centre of the
  registers it clocks, with buffers up to 500 um apart. The mean arrival of
  each clock at the registers stays within 0.1 ns of 1.0's at every corner
  (``make clock-latency``), so the chip's tree and port budgets stand.
* Hand-off views: the same files, made from the new layout, with the
  abstract's outline and pins of 1.0. The integration notes gained the
  grid's current density, each metal layer's density against the kit's
  rules, and the slow view's move to max RC.

Release 1.0
===========

Release 1.0 is commit 2eb2148. The RTL was frozen at commit 951a388, and runs
r01 to r11 took the block from its first synthesis through the outline
trials, the first sign-offs, the A1 trials, the IR analysis, the reset trees
and A1 in two proved steps. Run r12 rebuilt the commit from a clean clone and
gave SIGNOFF PASS for A0 and A1 with ``--release``, at 31.1 mW, setup
+0.813 ns and hold +0.078 ns. A checkout of it was built again to GDS and
measured for runs r13 to r15, where its layout is release 1.1's reference
for power and clock latency. Its mean clock arrivals stay the reference of
the standard block's clock latency.
