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
