=============
Design review
=============

The plan of ``tdmd`` was reviewed before design work by reading and arithmetic
alone, and a second reading added the cases D1 to D4. Each row gives the
failing case found against the plan, its severity, what the design does about
it and the test or run that covers it. Bench runs are named as in the
testbench (``+test=NAME``). A row whose covering run has not passed yet says
so.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - Satellite A early by 8 symbols: the late copy prefetches word w before
       the early copy has written it, so every partner is 8,192 symbols old
       while alignment stays set. Leads 1 to 15 fail, and lead 0 with B early
       overtakes at once.
     - serious
     - The packing register keeps its contents, a late read takes a partner
       that is still being packed from it, and every SRAM write updates a
       read in flight with the same address. A late symbol with the lower
       slot waits for its partner.
     - ``leads_short`` (leads 0, 1, 7, 8, 9, 15, 16 with each satellite
       early), ``leads_long`` (8,191 each way)
   * - R2
     - Frame-start pairing: B early at lead 0 pairs with the previous frame's
       record, a missed or doubled early frame start pairs a whole frame with
       the wrong one without a flag, a late frame start after reset finds no
       record, and a write of the early bit keeps the old alignment.
     - serious
     - A record with valid bit and age, used once and dropped after 8,192
       early symbols or on a change of the early bit. A late frame start
       while aligned only compares. Every drop sets ``align_drop``, a late
       frame start without a record sets ``no_record``.
     - ``frame_faults``, ``leads_short``
   * - R3
     - The FEC decoder drops ``softK_ready`` in cycle 10 and a registered
       ready sees it in cycle 11, so the lane loses or repeats a word, or
       runs at half rate.
     - serious
     - ``softK_ready`` drives the output register's load enable and the FIFO
       read pointer through one mux level. A registered copy serves only the
       credit count.
     - ``workload`` (FIGURE symbols_per_cycle), ``backpressure``
   * - R4
     - The band under an SRAM group is 243,000 um2 and one datapath needs
       about 267,000 um2 of cells, more than the band before any utilization
       target.
     - serious
     - Each datapath also takes part of the lower-left quarter beside its
       band, with its loop in one piece around the inner corner.
     - placements r02a and r02b, routed r03b, r07 and r10: no overflow,
       52.9% of the rows in r07 and 52.8% in r10
   * - R5
     - The A1 erasure compares need the derotated sample, one stage before the
       error register, and gating after the register adds 0.53 to 0.68 ns to
       L3 against 0.5 ns kept.
     - serious
     - The gate goes on the D side of the error register with the compares
       beside L2. A0 keeps 0.6 ns of setup slack into the error register and
       0.3 ns out of the derotated register, and places spare gates beside
       both.
     - both path groups at every stage (r07, r10); the A1 trial on the A0
       layout (r06), whose first try found the spare groups short and far
       from the registers, and A1 on the final A0 (r08, r11)
   * - R6
     - ``presetn`` alone made the ``clk_dmd`` side reload APB reset values
       into the running datapaths, and a status read during ``rst_dmd_n``
       waited for an acknowledge from a domain in reset.
     - serious
     - Only the end of ``rst_dmd_n`` triggers a reload. Status reads during
       ``rst_dmd_n`` complete at once with reset values and
       STATUS.dmd_reset.
     - ``reset_apb``, ``reset_dmd``
   * - R7
     - ``rst_dmd_n`` reaches the input register before an edge and the ready
       flop after it, so a transfer completes into logic already in reset.
     - serious
     - Assertion and release pass through a three-stage synchronizer, and
       the ports close one edge before the domain enters reset.
     - ``reset_dmd`` and ``reset_apb``, resets at random phases with the
       bench checking every port
   * - R8
     - An obstruction on every layer over the notch in the abstract blocks
       the front end there and every route to the 50 symbol pins.
     - serious
     - The abstract gives the L on the OVERLAP layer with no obstruction over
       the notch. The notch blockages stay in the block's own database.
     - ``make handoff-check``: the hand-off LEF read back, OVERLAP gives the
       L, no obstruction reaches into the notch, the 50 symbol pins lie on
       its inner edge (passes on r03b)
   * - R9
     - The SRAM's clock to output (6.45 ns slow) leaves about 1.1 ns to the
       first register, and its input hold of about 0.9 ns needs hold buffers.
     - minor
     - Each macro output goes straight into a register with at most a 2:1
       select. The channels leave room for hold buffers.
     - routed sign-off r03b: +0.769 ns setup, +0.028 ns hold into the SRAM
       address pins at the fast corner
   * - R10
     - The sticky-flag change needs a second ``pclk`` flop per datapath for
       edge detection and a write decode of an address that A0 reads only.
     - minor
     - Four ``pclk`` spare flops and 42 gates beside control, since the STATUS
       decode, the strobes and the read-back take 34. STATUS bits 5 and 7 are
       left free beside the lock summaries.
     - four pclk spare flops and 42 gates by control (r07, r10), which the
       A1 flags use (r06, r08, r11), with the ``lock_loss`` bench run on A1
   * - R11
     - The stage budget was taken as 7.2 ns and the area sized on 30,700
       cells against a unit table of 32,600.
     - minor
     - The budget is 6.9 ns after scan-flop setup and clock variation, and the
       outline is derived from the measured synthesis area.
     - r01 and r02b: the outline comes from the measured area
   * - D1
     - A early in slot 0, B late in slot 1, lead N-1 for frames of N: a fixed
       one-rotation delay of the late copy lets A's next frame start replace
       the record, so B's frame F is paired with A's frame F+1 and every
       later frame start agrees. At lead 8,191 the record has expired when
       the delayed late start arrives.
     - serious
     - Held for the plan. Only a late symbol with the lower slot waits, and
       it waits for its own rotation's early symbol, so the record it meets
       belongs to its frame.
     - ``leads_short`` (lead N-1 both ways), ``leads_long``
   * - D2
     - Lead 0 with the late copy in slot 0: a pause in the input or output
       stream after slot 0 lets a fixed four-cycle delay release the late
       LLR before its partner is accepted, so alignment drops.
     - serious
     - Held for the plan. The late symbol waits for the next early symbol of
       its ensemble, not for a count of cycles, and its lane word keeps its
       FIFO place.
     - ``leads_short`` with bubbles after slot 0, ``backpressure``
   * - D3
     - After an odd number of configuration writes the request toggle is 1,
       ``presetn`` alone clears it, and the ``clk_dmd`` side takes the change
       as a new write of reset values.
     - serious
     - Held for the plan. A four-phase request loads only on its rising edge,
       and the transfer register has no reset.
     - ``reset_apb`` (three writes before ``presetn``)
   * - D4
     - A write of the early-satellite bit drops the record but not
       alignment, so A's LLRs are summed with its own from 100 symbols before
       and then with B's at the old distance.
     - serious
     - Held for the plan. A change of the bit drops alignment and the record
       in the cycle the roles change, and a late symbol waiting under the old
       roles is sent alone.
     - ``frame_faults``

Power recovery
==============

The clock gating of release 1.1 changed the design again, and its plan had
the same kind of reading before the RTL changed. Rows P1 to P5 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - P1
     - The crossing loads its copies on ``take`` and each datapath registers
       them one edge later. Gated by ``take``, the datapath's stage clocks on
       the same edge as the copies and loads the old values, so a LOOP write
       of kp from 6 to 4 leaves datapath 0 at 6, and after ``rst_dmd_n`` both
       datapaths stay at reset values. Clear pulses gated by a strobe would
       hold a pulse at 1.
     - serious
     - Each group is gated by its own load condition. The datapath's stage
       takes ``take`` registered once beside it, and the clear pulses,
       which load every cycle, stay on the free clock.
     - ``reset_dmd``, ``reset_apb``, ``rotation_config`` and
       ``frame_faults`` (STICKY clears, lock drops and reads) on the gated
       RTL and on the synthesized and final netlists (sign-off's bench and
       gatesim checks, run r15)
   * - P2
     - An enable predicted from the slot rotation opens on an idle cycle at
       a gap, a dropped symbol or a restart after reset, and loses a nibble
       or context write. A record gated by the rotation never clocks on a
       change of the early satellite written after 40 idle cycles.
     - serious
     - Every enable is the exact load condition from the registers of the
       stage that writes, never a prediction. The record's index takes an
       early frame start, and its valid bit, which a late frame start or a
       change of roles also clears, stays on the free clock.
     - ``frame_faults``, ``backpressure``, ``reset_dmd``, ``leads_short``
       (run r15); run r14 found each gate open on exactly the share of
       cycles that run r13 counted for its condition
   * - P3
     - A gate for each lane entry drives 21 flops, the LOCK copy group 32
       and the ``pclk`` transfer register 97, past the fanout limit of 8
       that sign-off applies to clock nets too.
     - serious
     - The limit of 8 holds on every clock net. The tree builder buffers
       each gate's output, and levels come from buffer spacing and size.
     - sign-off's electrical check on the routed layout (run r15), and the
       clock report's largest fanout on any clock net, 8 for both clocks
       (``make clock-latency``, runs r14 and r15)
   * - P4
     - Gating saves 3 to 4 mW by a clock-pin estimate of 2.5 uW a flop, and
       26.5 mW would be out of reach. The SRAMs are already deselected when
       idle.
     - serious (partly upheld)
     - The SRAM part stands and the plan counts nothing from them. Release
       1.0's own power gives a holding flop 4.8 uW at ``clk_dmd``, about
       twice the estimate, and the goal stays.
     - run r13 (release 1.0 power by group), the trial of the gated RTL
       through layout and power (run r14, 25.61 mW) and the signed-off
       layout (run r15, 24.70 mW)
   * - P5
     - Fewer tree levels bring the mean clock arrival from 1.26 ns to about
       0.75 ns, so symbols arrive 0.5 ns late against their 3.4 ns budget at
       the chip, while the block's own sign-off still passes.
     - serious
     - Each clock's mean arrival at the registers stays within 0.1 ns of
       release 1.0's at every corner, or the change is stated as an
       interface change beside the views.
     - ``make clock-latency`` against release 1.0's figures: the first
       gated tree moved +0.32 ns at the slow corner (run r14), the tree of
       run r15 moves -0.031 ns

Speed grade of 135 MHz
======================

The plan for the fast grade of release 1.2 had the same kind of reading
before the RTL changed. Rows S1 to S5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - S1
     - Release 1.1's read path has +0.864 ns at 8.51 ns, so -0.239 ns at
       7.407 ns. The plan's 0.25 ns of room left out the 2:1 bank select and
       most of the scan flop's setup, and an offset sized from it fails all
       eight read registers.
     - serious
     - The early SRAM clock is sized from the measured path: 0.24 ns, 5% of
       derating on each side of the SRAMs' branch and a margin, a lead of
       0.35 to 0.60 ns at the slow corner, with a window at each corner.
       Every SRAM input is timed by sign-off against the period less the
       lead.
     - run r18 (the read path by group at 7.407 ns), the clock report's lead
       of every SRAM pin at three corners (``make clock-latency``), and
       sign-off's timing of the SRAM inputs and read registers at every
       corner (run r20)
   * - S2
     - A fast level that includes the standard limits keeps 26.5 mW and
       binds nothing at 7.407 ns, and its bench takes ``+period_ns=8.51``
       from the design file, so the power check's workload misses the SDC's
       period.
     - serious
     - Both fast levels include the locked ``tdmd_135.limits.toml`` alone
       and read ``design_135.json``, whose bench runs at 7.407 ns. The
       functional SDC takes the period and the bounds that follow it from
       ``DMD_PERIOD``.
     - ``signoff run`` of ``tdmd_135`` and ``tdmd_a1_135``, with the power
       check at 7.407 ns (runs r20 and r21)
   * - S3
     - Moving the offset add or the overlay select into L3 leaves part of
       the error in the error register, which A1's AND zeroes while an
       erased symbol still steps the PI filter. Registering pre-negated
       values removes the bits that the erasure compare reads.
     - serious
     - The derotated register keeps the full-width I and Q and the error
       register the complete error. The time comes from inside L2:
       conditional negations as carry bits and a carry-save row for each of
       zI - S and zI + S, both built whole. Both A1 patch sets were made
       again on the new RTL.
     - the A1 step proofs and the A1 trial on the new layout, and
       ``make a1-reserve`` at 7.407 ns (runs r19 and r21)
   * - S4
     - Release 1.1 has 456,654 um2 of cells at 52.6% of the rows, so 53%
       leaves about 3,500 um2, and faster logic with repair of every path
       that loses 1.103 ns will not fit.
     - serious
     - The outline and the 53% stay. Synthesis builds for 8.51 ns and
       repair takes the paths that need it; the early SRAM clock frees the
       SRAM inputs' hold buffers; the constant SRAM pins share one tie cell
       for eight pins, where repair gave each its own (891 cells, 0.7% of
       the rows).
     - the trials of run r19 (rows 53.4% with synthesis at 7.407 ns, 52.6%
       at the end) and the project's utilization figure at sign-off (run
       r20)
   * - S5
     - Release 1.1 moved the slow mean arrival by -0.031 ns (``clk_dmd``);
       within 0.1 ns of 1.1, ``clk_dmd`` could land 0.131 ns from release
       1.0's 1.248 ns, which the chip balanced against.
     - serious
     - Release 1.0's figures stay the reference of ``make clock-latency``.
       The tree's root is an ``sg13g2_buf_8``, which took back the 0.15 ns
       that the tree builder's own root put on every register.
     - ``make clock-latency`` on the new layout (runs r19 and r20)

Derivative with four 1024x32 SRAMs
==================================

The plan for the derivative of release 1.3 had the same kind of reading
before its RTL was written. Rows M1 to M4 are its findings. The reading did
not check whether the chip's front end fits the smaller notch, which the
integration notes leave to the chip.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - M1
     - A configuration file in the design file and parameters on
       ``tdmd_sram``, ``tdmd_diversity`` and ``tdmd`` change files that all
       four standard levels read, and ``make signoff`` rebuilds them. An
       equivalent netlist is not the same layout: in run r19 an RTL change
       alone took the tree to 0.218 ns of skew and +0.124 ns of mean
       arrival. The flow also breaks on the derivative: one SRAM master in
       the settings, a height rule for two facing rows (1,633 um, a
       2.87 mm2 box against the 2.01 mm2 goal), and a macro's datapath
       taken from its index divided by four, which puts all four macros in
       datapath 0 and leaves datapath 1 without an SRAM clock buffer.
     - serious
     - The derivative has its own design file with its own SRAM wrapper,
       diversity unit, datapath and top under the same module names, and its
       own flow settings and height rule. The floorplan, the early SRAM
       clock and the placed-design check find each macro's datapath,
       ensemble and bank from the diversity registers that drive it. The
       standard block's synthesized netlist and GDS stay identical to
       release 1.2's.
     - run r23: the netlist's digest equal to release 1.2's and the XOR of
       all 35 layers against a build of commit 498991c with no difference;
       ``make netlist-digest`` in CI; the derivative's floorplan and SRAM
       tap buffers for both datapaths (runs r24 and r25)
   * - M2
     - An idle macro costs 0.32 pJ (512x32) or 0.36 pJ (1024x32) a clock,
       so four macros fewer save about 0.13 mW, not 0.2 to 0.6 mW. At 1.34
       and 1.39 times the read and write energy the SRAMs take about
       3.93 mW and the derivative lands near 26.0 mW, 0.5 mW under the goal.
       The fallback, a separate kept word per ensemble, would cost about 172
       scan flops, some 11,000 um2, more than the outline leaves.
     - minor
     - The plan quotes 26.0 mW. The fallback makes the read data register
       itself the kept copy, loaded only on a read, with the word's address
       and a valid bit (about 44 flip-flops), and invalidated by a write to
       its word.
     - sign-off's power check on the derivative: 25.287 mW at the workload
       against 26.5 mW (run r25), so the fallback is not built; power by
       kind beside release 1.2 in the record of run r25
   * - M3
     - At the 512x32's table point (6.45 ns) the 1024x32 reads in 7.32 ns,
       7.69 ns derated, 0.91 to 0.93 ns more, not 0.88. At 8.51 ns the read
       has about +0.19 ns without the early clock, about +0.1 ns after wire
       and the SRAM branch's variation, and +0.35 to +0.45 ns with the
       lead. At 7.407 ns it is about 0.55 ns short.
     - minor
     - The figures are restated. The tap is sized for 0.40 ns at the slow
       corner, as in release 1.2, and held to the same window at every
       corner. The derivative is offered at 117.5 MHz alone.
     - run r24: the SRAM read the nearest group at placement, +0.288 ns
       with ideal clocks; run r25: setup +0.633 ns slow and hold +0.066 ns
       fast, the SRAM read +0.614 ns on sign-off's slow extraction, the
       SRAM lead 0.442 to 0.457 ns slow, 0.278 to 0.283 ns
       typical and 0.185 ns fast, each inside its window
       (``make DESIGN=1k clock-latency``)
   * - M4
     - The locked local bench runner reads the standard design file and
       compiles only the 512x32 model, so it cannot elaborate the
       derivative, which needs the 1024x32 model.
     - minor
     - Sign-off's bench check runs the derivative's bench from its own
       design file in CI, and the local runner for it,
       ``tests/run_bench.sh``, stands outside the locked testbench.
     - ``signoff run signoff/tdmd_1k.toml`` with the bench, mutants and
       coverage in CI; run r25: the bench passes, 100% of lines and 99.1% of
       branches, 29 of 30 and 20 of 20 mutants; ``make bench-sim-1k`` in CI

Respin A2 (release 1.4)
=======================

The plan of the respin A2 for release 1.4 had the same kind of reading. It
read the requirements, the whole plan, the released specification and
register map, the demapper, estimator, datapath, crossing and register RTL,
the spare placement script, the common sign-off configuration and the run
records of A0 and A1, by reading alone. The plan it read had a firmware
enable bit in DEMAP, which the fixed plan drops because of R1. Rows R1 to R5
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - The enable bit needs a ``pclk`` flop, and no ``pclk`` spare flop is
       left. A1's flags took the four beside control, and the grid's spare
       flops are all on ``clk_dmd``. Moving one to ``pclk`` would change
       the clock trees' sinks and a scan chain.
     - serious
     - No enable bit. A2 is always on, the overlay LLRs are 0 until the
       carrier locks, and the integration notes give the lock thresholds
       that keep every branch.
     - run r28's count of the free spares by kind and clock within reach of
       each gating point
   * - R2
     - The lock bit picked by ``dm_slot`` is that of the carrier whose
       symbol is a cycle ahead. With satellite A of ensemble 0 unlocked and
       B locked, B's LLR is gated by A's lock and lost, while A's is gated
       by the lock of slot 3 and passes.
     - serious
     - The bit is ``lock_now``, picked by ``error_slot``, as in the
       specification's example (*The respin A2*).
     - ``overlay_gate``, checked in the testbench apart from the model;
       ``make a2-equiv-dm-slot``, which must fail; the ``dm_slot`` mutant
       of ``tests/a2_mutants.sh``
   * - R3
     - The enable bit in the transfer register would carry its value from
       before a DEMAP write.
     - serious
     - Dropped with the bit.
     - none, the bit is gone
   * - R4
     - A copy of the bit in each datapath would ignore the load mask of
       DEMAP, run more than a millimetre through spares, and change one
       cycle before ``overlay_gain``.
     - serious
     - Dropped with the bit.
     - none, the bit is gone
   * - R5
     - The plan's trial timed only ``clk_dmd`` paths, at 7.407 ns and on
       the standard block. It left out the ``prdata`` read path, A1's worst at
       8.51 ns (+0.752 ns), and the derivative.
     - serious
     - Nothing of A2 touches control. The trial runs on both designs at
       each one's fastest grade, on the paths out of the lock and
       ``error_slot`` registers and into the overlay registers, with hold
       at the fast corner.
     - run r28 on both designs

Two minor points were taken up as well. The proof against A1's RTL fails on
any difference, so the copy of A2 that selects by ``dm_slot`` is the case
that shows the proof catches the likely wiring error. The bench checks the
locked satellite's LLR by itself, because a model that followed the wrong
slot would agree with the RTL.

Stepping B0 (release 1.5)
=========================

The plan of the stepping B0 had the same kind of reading, of the
requirements, the whole plan and earlier findings, the locked bench, the
specification's clock, reset, crossing, gating, floorplan, clock-tree, spare,
A1 and A2 sections, the register map, the register, crossing, strip-loop,
demapper, estimator and datapath RTL, A1's and A2's patches, the spare script
and settings, and the runs of release 1.2 and 1.4, by reading alone. The plan
it read put a ``clk_dmd`` spare flop beside each gated branch and judged the
grid by a radius of 120 um. Rows B1 to B3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - B1
     - Firmware sets CONTROL to 0b111 and symbols flow, then ``presetn``
       alone is asserted. CONTROL returns to 0 and bit 1 stops at once, but
       the ``clk_dmd`` copies of bits 0 and 2 keep their values until the
       next CONTROL write or reload, so the gates stay on while CONTROL
       reads 0, and a later reload turns them off silently.
     - serious
     - The specification and interface state this outcome as for every
       configuration register. CONTROL reads back the copies through a
       synchronizer (bits 8 and 10), and the integration notes tell
       firmware to rewrite CONTROL after a ``presetn``.
     - B0 bench run ``presetn_enables``: CONTROL reads 0xB000_0500 with
       both gates still acting, a LOCK write leaves them, and the rewrite
       turns them off and on again; the ``readback_apb`` mutant of
       ``tests/b0_mutants.sh``
   * - B2
     - A scan flop of about 63.5 um2 beside each of the 148 ``clk_dmd``
       clock gates takes some 9,400 um2, 2.05% of the cell area, before the
       finer grid and the control group, about 3% in all, and the rows
       have 3,500 um2 left at 53%.
     - serious
     - No flop per gated branch. Spare flops stay on free leaves, on A0's
       180 um grid, A1's loop groups and the reserve constraints go, and
       the specification gives the spare mix against 2% and the rows.
     - run r32: spares 2.06% of the routed cells, rows at 52.7%,
       ``make check-targets``
   * - B3
     - The AND2 and MUX2 that cost A2 0.31 ns stood 95 to 110 um from the
       overlay registers, inside a 120 um bound, and A0's grid already
       reaches every flop within 130 um, so a radius barely tells grids
       apart. At 7.407 ns the SRAM read, L1, L3, estimator and demapper
       groups fail with a 0.3 ns detour whatever the radius.
     - serious
     - The grid is judged by timing: a gate-on-D trial on A0's and B0's
       routed databases, with distances in Manhattan measure per kind.
       B0's gates stand on a 110 um lattice and in clusters among the
       tight groups' registers.
     - runs r31 and r32 (``make trial-gate-on-d``, ``make
       spare-distance``): worst AND2 insertion -0.112 ns on B0 against
       -0.347 ns on A0, MUX2 -0.158 against -0.885 ns; positive slack in
       three of six groups for AND2 and one for MUX2

The minor points were taken into the plan. B0's trees keep the bound on the
mean arrival (``make clock-latency``), B0 has its own settings file since the
spare settings are read by the released levels, and the standard GDS identity
with 498991c is run again (``make identity``). The derivative's A0 netlist has
a recorded digest (``make DESIGN=1k netlist-digest``). The stepping field
comes from tie cells that a metal respin can rewire. B0's enable runs have a
bench of their own beside the locked one, and the A1 checks that fall before
CONTROL can be written check A0's outcome. Enable switches are made on a
stopped stream or checked over a window. Power is held with the enables at
reset (sign-off) and with all three set (``make b0-power-enabled``). The
equivalence checker cannot hold B0's enable registers constant, so B0's RTL
is not proved against A0's and A2's, and the bench carries that claim. The
interface document no longer says that nothing differs between the block's
designs, and ``make signoff`` runs two more levels.
