=====================================
tdmd: TDM demodulator specification
=====================================

The ``tdmd`` block is the TDM demodulator of a satellite radio receiver. It
takes symbols for eight carriers from the front end's timing recovery, removes
the carrier phase with a decision-directed loop, splits each hierarchical
symbol into two QPSK base bits and one overlay bit, combines the overlay soft
bits of the two satellites of each ensemble, and hands 5-bit LLRs to the FEC
decoder. It is built in IHP SG13G2 at 117.5 MHz (8.51 ns) with eight
RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs and is laid out flat as one level named
``tdmd``. A derivative for a chip with less room keeps the diversity buffer
in four 1024x32 SRAMs on a smaller outline. It is described in *Derivative
with four 1024x32 SRAMs*, and everything outside that section holds for it
unless the section says otherwise.

Ports and registers are specified in the interface document (*tdmd interface*).
This document gives the function, the arithmetic, the clocking and the floorplan.

Carriers and datapaths
======================

There are two identical datapaths. Datapath k (``u_datapath0``,
``u_datapath1``) takes symbols from port ``symK_`` and serves ensembles 2k and
2k+1, both satellites, so the diversity buffer of an ensemble is local to one
datapath. The front end sends the four carriers of a datapath in the fixed
rotation 0, 1, 2, 3 on ``symK_slot``.

==== ========================== ==========================
slot datapath 0                 datapath 1
==== ========================== ==========================
0    ensemble 0, satellite A    ensemble 2, satellite A
1    ensemble 0, satellite B    ensemble 2, satellite B
2    ensemble 1, satellite A    ensemble 3, satellite A
3    ensemble 1, satellite B    ensemble 3, satellite B
==== ========================== ==========================

Carrier number c = 4k + slot names a carrier across the block. Bit e of the
EARLY register says which satellite of ensemble e is early (0 for A, 1 for B).
A datapath accepts at most one symbol a cycle, so the block takes two.

Rotation check
--------------

The input stage keeps the expected slot, which is 0 after reset and advances
by one (modulo 4) with every symbol it keeps. A symbol whose slot is not the
expected one is still accepted at the port, but it is dropped: it changes no
state, produces no lane word and sets the datapath's ``slot_error`` sticky bit.
The expected slot does not move, so the datapath resumes at the next symbol
that carries it. For example the slots 0, 1, 3, 0, 1, 2, 3 keep 0, 1, drop 3,
0 and 1, and keep 2 and 3. Because a kept symbol of a carrier always follows the
other three carriers' symbols, the next symbol of a carrier reaches the loop at
least four cycles after its last one, which the carrier loop relies on.

Units and pipeline
==================

A datapath never stalls inside. Every stage carries a valid bit, and the state
of a carrier is written only by a valid symbol of its slot. Flow control is by
credit: the output FIFO of each datapath is deep enough for every symbol in
flight, and ``symK_ready`` is a register that falls when the free entries would
no longer cover the symbols that may still arrive. At the other end
``softK_ready`` drives the output register's load enable and the FIFO read
pointer through one mux level, so a lane moves one word in every cycle in which
the FEC decoder is ready.

We count a symbol's cycles from the ``clk_dmd`` edge that accepted it: cycle n
begins n edges after that edge. The symbol is in stage Ln of the carrier loop
in cycle n (L0 to L3), and the estimator's offset update and the diversity
unit take it in cycle 4. A unit that reads a configuration copy uses the copy
as it stands in the cycle given in the table, so a copy that changes at the
edge that begins that cycle already applies to the symbol.

=================== ============================================ ======================
module              job                                          configuration read
=================== ============================================ ======================
``tdmd_input``      port register, rotation check                none
``tdmd_nco``        per-carrier phase and frequency,             none
                    quarter-wave table
``tdmd_derotator``  complex multiply of the symbol by the table  none
                    output
``tdmd_strip_loop`` base decision, strip, overlay decision,      LOOP in cycle 3
                    phase error, PI filter
``tdmd_estimator``  per-carrier amplitude, overlay offset, noise LOCK in cycle 3,
                    and lock                                     OFFSET in cycle 4
``tdmd_demapper``   scaled and saturated LLRs                    DEMAP base gain in
                                                                 cycle 2, overlay gain
                                                                 in cycle 3
``tdmd_diversity``  packing, SRAM access, alignment, summing     EARLY in cycle 4
``tdmd_output``     output FIFO, credit count, output register   none
``tdmd_datapath``   one datapath (two instances)                 registers the copies
``tdmd_regs``       APB registers on ``pclk``                    none
``tdmd_cdc``        configuration and status crossings           none
``tdmd``            top: two datapaths, control, eight SRAM      none
                    wrappers, reset synchronizers
=================== ============================================ ======================

With the FEC decoder ready, the decoder takes a symbol's word 11 ``clk_dmd``
cycles after the edge that accepted the symbol, and 13 cycles on a datapath
where late symbols wait for their partners (an ensemble whose EARLY bit is 1).
The late word sets these figures, because it reads its partner from the
diversity buffer and the words of a lane leave in order. An early word with no
late word ahead of it in the lane leaves after 7 cycles.

Wrappers hold the kit's cells: ``tdmd_sram`` (the SRAM macro with its BIST
inputs tied off and A_DLY tied to 1), ``tdmd_clock_gate`` (sg13g2_slgcp_1, test
enable from ``scan_en``), ``tdmd_sync`` (two-flop synchronizer) and
``tdmd_reset_sync`` (reset synchronizer).

The sizing parameter is ``DEROT_WIDTH`` (written W below), the width of the
table output and of the derotated sample, accepted from 10 to 14. It moves the
size of the block and not its throughput. The first synthesis counted 20,743
logic cells at width 10 and 24,697 at width 14 (buffers and ties aside). The
block is built at W = 14, and its planned size is about 25,000 cells, the
count of that first synthesis. The estimate before any synthesis was 31,000
cells, and the unit estimates behind it were high.

Arithmetic
==========

All values are two's complement integers unless called unsigned. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity, and ``sat(x, m)``
clamps x to the range -m to +m. Phase and frequency wrap modulo 2^24.

Quarter-wave table
------------------

The table holds T(k) for k = 0 to 255, the sine at the middle of each of the 256
steps of a quarter wave, scaled to 2^(W-1) - 1. It is computed by integer
arithmetic in 64-bit signed integers, so that the RTL (a constant function) and
the reference model give the same values. Divisions truncate and all operands
are non-negative::

    ONE = 2^30
    x   = (3373259426 * (2k + 1)) >> 10          # pi * 2^30 = 3373259426
    x2  = (x * x) >> 30
    t   = ONE
    for d in 110, 72, 42, 20, 6:
        t = ONE - ((x2 * t) >> 30) / d
    s   = (x * t) >> 30
    T(k) = ((2^(W-1) - 1) * s + 2^29) >> 30

At W = 12, T(0) = 6 and T(255) = 2047. The cosine of step k is T(255 - k).

Stage L0: phase and table
-------------------------

Each carrier has a 24-bit phase P and a 24-bit frequency F, both 0 after reset.
L0 reads the carrier's phase and splits it into the quadrant q = P[23:22] and
the step k = P[21:14]. With sa = T(k) and ca = T(255 - k):

=== ======== ========
q   cos      sin
=== ======== ========
0   ca       sa
1   -sa      ca
2   -ca      -sa
3   sa       -ca
=== ======== ========

Stage L1: derotation
--------------------

The input sample x = xI + j xQ (10 bits each) is turned by the conjugate of the
table phase::

    yI = (xI * cos + xQ * sin + 512) >>> 10
    yQ = (xQ * cos - xI * sin + 512) >>> 10

Both fit in W bits without saturation, since the magnitude of the sum is at
most 512 * sqrt(2) * (2^(W-1) - 1). The register that holds yI and yQ is the
*derotated register*.

Stage L2: decision, strip and error
-----------------------------------

The base decision is the quadrant of y, and the strip multiplies y by the
conjugate of that decision, which only needs sign selections. With nI and nQ
the sign bits of yI and yQ::

    zR = |yI| + |yQ|                                # W+1 bits, unsigned
    zI = (nI ? -yQ : yQ) - (nQ ? -yI : yI)          # W+1 bits
    o  = (zI >= 0)                                  # overlay decision
    e  = o ? zI - S : zI + S                        # W+2 bits

S is the carrier's amplitude-scaled overlay offset, kept by the estimator. The
register that holds e is the *error register*, the loop's error bus.

At 7.407 ns L2 has about 5.2 ns of logic once A1's reserve of 0.6 ns is kept
(see *Speed grades*). Each conditional negation is therefore an inversion and
a carry bit (``-x = ~x + 1``), so that zR, zI and both candidate errors are
single sums with no incrementer in front of them. zI - S and zI + S each start
with a carry-save row of their three words, and both sums are built whole
beside zI, so that o only selects between finished results.

Stage L3: PI filter
-------------------

The error is brought to a fixed 24-bit scale and applied with shift gains from
the datapath's LOOP register::

    e24   = e << (22 - W)
    ki    = (ki_shift >= 24) ? 0 : e24 >>> ki_shift
    kp    = (kp_shift >= 24) ? 0 : e24 >>> kp_shift
    F'    = F + ki
    P'    = P + F' + kp

The symbol of carrier c that is in L3 in cycle t writes F' and P' at the edge
that starts cycle t+1, when the next symbol of c can be in L0. A carrier whose
phase trails the signal gets a positive e, which advances its phase.

Estimator
---------

Each carrier has an amplitude A (W+9 bits unsigned, 8 of them fraction), an
offset S (W+1 bits unsigned), a noise level N (W+6 bits unsigned, 4 of them
fraction) and a lock bit, all 0 after reset. Every symbol of the carrier
updates them from its zR and e::

    A'  = A + (((zR << 8) - A) >>> 6)
    S'  = ((A' >> 8) * offset_gain) >> 8
    N'  = N + (((|e| << 4) - N) >>> 6)
    lvl = N' >> 4
    lock' = (lvl < lock_on) ? 1 : (lvl > lock_off) ? 0 : lock

The RTL forms A' as ``(63 A + (zR << 8)) >> 6`` and N' as
``(63 N + (|e| << 4)) >> 6``, which are the same integers as the lines above
and need one carry chain each. The next symbol of the carrier uses S' in L2. offset_gain is 256 times the
tangent of the overlay's phase offset (106 for 22.5 degrees). The overlay lock
summary of a datapath is the AND of its four carriers' lock bits.

Demapper
--------

Positive LLRs stand for bit 0::

    base0   = sat((yI * base_gain) >>> (W+1), 15)
    base1   = sat((yQ * base_gain) >>> (W+1), 15)
    overlay = sat((zI * overlay_gain) >>> (W+1), 15)

The erasure threshold of the metal-only change
----------------------------------------------

The A1 change zeroes e on its way into the error register while ``|yI|`` or ``|yQ|``
is below the fixed erasure threshold 2^(W-5) (512 at W = 14). The noise
estimate reads e from the error register too, so an erased symbol also
counts as zero error there. A0 leaves the
gate out but keeps its place on the D side of the error register and the setup
slack that it needs (see *Late changes and spares*).

Diversity buffer
================

The two satellites of an ensemble carry the same overlay bits, one of them
delayed by up to 8,191 symbols beyond the part of the delay that is removed
off-chip. We call the lead L the number of symbols by which the early
satellite is ahead: in a rotation where the early copy carries its symbol m,
the late copy carries its symbol m - L. L must be 0 to 8,191 and less than one
frame.

Storage
-------

Each ensemble has a circular buffer of 8,192 4-bit overlay LLRs in two SRAMs
(1,024 words of eight LLRs). The early copy's LLR is saturated to 4 bits,
sat(overlay, 7), and stored at the write index Wr (13 bits, 0 after reset),
which then advances. Index i lives in bank i[12] at word i[11:3], nibble i[2:0]
(bits 4n+3 to 4n). LLRs are packed eight to a word in a packing register, which
writes the SRAM when its eighth nibble arrives and keeps its contents until
they are overwritten. A late read takes its partner from the packing register
when the partner's word is the one being packed and its nibble has been
written, and from the SRAM otherwise. Any SRAM write whose address equals a
read in flight updates that read's word, and a read and a write that meet on
one SRAM in one cycle are served read first, with the write waiting a cycle.

Order of processing
-------------------

The diversity unit processes the symbols of an ensemble in the order in which
they were accepted, with one exception. When the late satellite has the lower
slot (the ensemble's EARLY bit is 1), each late symbol waits for the next early
symbol of its ensemble and is processed just after it. Its lane word keeps its
place in the output FIFO while it waits, and the lane stops at it until it is
complete. This holds whatever the gaps in the input stream, so legal stalls
never change the soft bits. A waiting late symbol is processed alone (see
below) when the ensemble's EARLY bit changes, and is lost when ``rst_dmd_n``
is asserted.

Alignment
---------

Each ensemble keeps a read index Rd (13 bits), a count of stored LLRs not yet
read Cnt (0 to 8,192), an aligned bit and a frame-start record with a valid
bit, an index and an age (0 to 8,191). All are 0 after reset.

An early symbol is processed as follows.

1. If aligned and Cnt = 8,192, the write laps the read: alignment drops.
2. Its LLR is stored at Wr, and Wr advances. If aligned, Cnt increases by one.
3. If it starts a frame, the record becomes valid with the index of this LLR
   and age 0. Otherwise a valid record ages by one and is dropped when its age
   would reach 8,192.

A late symbol is processed as follows.

1. If it starts a frame and the ensemble is not aligned: with a valid record,
   Rd takes the record's index, Cnt takes the record's age plus one, the
   ensemble becomes aligned and the record is used up. Without a valid record
   the ``no_record`` sticky bit is set.
2. If it starts a frame and the ensemble is aligned: when the record is valid
   and its index equals Rd, the record is used up and nothing else changes.
   Otherwise alignment drops and the record is used up.
3. If the ensemble is aligned and Cnt = 0, the read has overtaken the write:
   alignment drops.
4. If the ensemble is still aligned, its partner is the LLR at Rd. The lane
   word's overlay is sat(partner, 7) + sat(overlay, 7) with ``combined`` set,
   Rd advances and Cnt decreases by one. Otherwise the overlay is the late
   symbol's own 5-bit LLR with ``combined`` clear.

Steps 1 and 2 depend on whether the ensemble is aligned when the late symbol
arrives, so a symbol that drops alignment in step 2 does not align again on the
same frame start. After a drop, Rd and Cnt keep their values until the next
alignment, and Wr always advances.

Roles are taken from the EARLY copy when a symbol reaches the diversity unit.
A change of an ensemble's EARLY bit (a write that changes the bit that the
``clk_dmd`` copy holds) drops its alignment and its record, and sets
``align_drop`` if the ensemble was aligned. A late symbol that waits under the
old roles is then completed alone in the same cycle, with its own overlay LLR
and no alignment step, so its frame start neither aligns nor sets
``no_record``. The reload at the end of ``rst_dmd_n`` is not a change. Every
drop of alignment sets the ensemble's ``align_drop`` sticky bit. The live
aligned bit is readable in STATUS.

Examples: at lead 0 with satellite A early, the late symbol of slot 1 finds its
partner in the packing register, one cycle after the partner arrived. At lead 0
with satellite B early, the late symbol of slot 0 waits one cycle for slot 1.
At lead 8,191 the record is 8,191 symbols old when the late frame start uses
it, and Cnt is then 8,192. At lead 8,192 the record has expired, so the late
copy stays unaligned, its frame starts set ``no_record``, and its LLRs are sent
alone. A missed early frame start leaves no record for the next late frame
start, and a doubled one leaves a record with the wrong index, so both drop
alignment at the next late frame start. Alignment returns at the frame after.

Output
======

Each datapath has its own lane, one word per kept symbol, in the order of
acceptance. A word carries the slot, the frame start, the two base LLRs and the
overlay. An early symbol's word has overlay 0 with ``overlay_valid`` and
``combined`` clear. A late symbol's word has ``overlay_valid`` set and the
overlay of the diversity buffer.

Clocks, resets and modes
========================

=========== ======== ========================== ==================================
clock       port     period                     domain
=========== ======== ========================== ==================================
``clk_dmd`` clk_dmd  8.51 ns, or 7.407 ns at    datapaths, SRAMs, configuration
                     the fast grade             copies
``pclk``    pclk     20 ns, asynchronous        APB registers
=========== ======== ========================== ==================================

Resets
------

Each domain has an active-low reset, ``rst_dmd_n`` for ``clk_dmd`` and
``presetn`` for ``pclk``. Both assertion and release pass through a
three-stage reset synchronizer on the domain's clock, so every flip-flop of a
domain enters and leaves reset on one clock edge, the third after the reset
input changes. A reset pulse acts in full when a rising edge of its clock
samples it low. A shorter one may be ignored. The clock must run while its
reset is held. The domain's ports close on the second edge, so a port
completes its last transfer at least one edge before the logic behind it
enters reset, and they open only after the logic has left it.

While ``rst_dmd_n`` is asserted, both ``symK_ready`` and both ``softK_valid``
are low and the datapaths lose every symbol in flight. APB keeps working. A
read of a CARRIER register completes at once with 0, and STATUS.dmd_reset is
set through a synchronizer. Configuration writes complete at once and update
the APB registers only. When ``rst_dmd_n`` ends, the ``clk_dmd`` side loads
every configuration register from the APB registers, and ``symK_ready`` rises
only after that load. With ``presetn`` released, the load takes one transfer,
so ``symK_ready`` rises within 200 ns of the domain leaving reset. A
configuration write or STICKY write whose transfer starts before the ``pclk``
side has seen the reset makes the load wait for that transfer, and
``symK_ready`` then rises within 225 ns.

While ``presetn`` is asserted, ``pready`` is low. The APB registers return to
their reset values, and the ``clk_dmd`` copies keep what they had until
firmware writes again, so the datapaths run on undisturbed. A configuration
transfer under way when ``presetn`` is asserted either completes with the
written value or does not happen.

Configuration crossing
----------------------

A write to a configuration register, or any write of STICKY, 0 included, loads a
transfer register on ``pclk`` with the values of all configuration registers,
a mask of the registers to load and the sticky bits to clear. It then raises a
request, which the ``clk_dmd`` side synchronizes. On the request's rising edge,
and only then, the ``clk_dmd`` side copies the masked registers and clears the
masked sticky bits in one cycle, and raises its acknowledge. The ``pclk`` side
lowers the request when it sees the acknowledge, and the ``clk_dmd`` side
lowers the acknowledge when it sees the request low. The transfer register has
no reset, and ``presetn`` clears only the request, which is never taken as a
new transfer. The reload after ``rst_dmd_n`` uses the same path with every
mask bit set. While a transfer is under way, STATUS.cfg_busy is set and a
further write waits in wait states. The copies change within three ``clk_dmd``
cycles of the ``pclk`` edge that ends the write, and STATUS.cfg_busy clears
within seven ``pclk`` cycles of it.

Each datapath takes the copies and the sticky clears through a register of
its own, because the datapaths lie far from control and from each other. A
copy therefore reaches every unit of both datapaths in the same cycle, one
cycle after it changes, and a symbol in flight may meet old and new values at
different stages. Firmware that needs a change to
apply from a given symbol stops the stream for 32 cycles before the write and
resumes once STATUS.cfg_busy is clear.

Status crossing
---------------

Single status bits (lock summaries, aligned bits, sticky bits, the datapath's
reset state) cross to ``pclk`` through ``tdmd_sync`` and are read as they are.
A sticky bit lives on ``clk_dmd``, and a set and a clear in one cycle leave it
set. A CARRIER register is read by a request and acknowledge snapshot: the
``pclk`` side raises a request with the register's address, the ``clk_dmd``
side copies the value into a holding register and acknowledges, and the read
completes with the held value.

Modes, scan and clock gating
----------------------------

``func`` runs both clocks at speed. ``shift`` runs both at 50 MHz (20 ns) with
``scan_en`` and ``scan_mode`` high. Every flip-flop is a scan flop, and eight
chains run from ``scan_in`` to ``scan_out``. No chain mixes ``clk_dmd`` and
``pclk``, and no chain ends on the first stage of a synchronizer. In
``scan_mode`` the reset synchronizers are bypassed, so the reset pins follow
the reset ports, and the SRAMs are deselected. The scan ports stand in the RTL
with ``scan_out`` tied low until the chains are stitched after placement.

A register group that holds its value in most cycles takes its clock through a
``tdmd_clock_gate`` of its own, opened by the group's load condition and by
nothing else. Every gate passes the clock while ``scan_en`` is high, and its
enable is timed against the clock by the gate's setup and hold checks.
Synthesis infers no gates. The groups and their conditions are below (run r13
gives each group's share of the power of release 1.0 and the rate of its
condition on the workload).

========================== ========== ================================= ==========
group                      flops      load condition                    gates
========================== ========== ================================= ==========
lane entry n, fields       14 each    entry n reserved by a demapped    16 a lane
                                      symbol (``dm_valid``, write
                                      index n)
lane entry n, overlay and  6 each     entry n completed by the          16 a lane
combined bit                          diversity buffer
packing register nibble n  4 each     early symbol of the ensemble      8 an
                                      with write index n mod 8          ensemble
write index, record age    13 each    early symbol of the ensemble      2 an
                                                                        ensemble
record index               13         early symbol with a frame start   1 an
                                                                        ensemble
read index                 13         late symbol of the ensemble       1 an
                                      processed                         ensemble
waiting late symbol        11         late symbol that enters the wait  1 a
                                      register                          datapath
configuration stage        36 and 32  ``take`` registered once, in the  2 a
                                      datapath                          datapath
``clk_dmd`` copies         40 and 40  ``take``                          2
transfer register          48 and 49  a transfer starts (``pclk``)      2
snapshot address           5          a snapshot starts (``pclk``)      1
snapshot select            5          the snapshot is taken             1
holding register           25         the snapshot is captured          1
APB configuration word     4 to 32    a write to that word (``pclk``)   6
NCO and estimator contexts 15 to 48   a symbol in L3 of that carrier,   12 a
                                      or the offset one cycle later     datapath
input port register        22         a transfer at the symbol port     1 a
                                                                        datapath
========================== ========== ================================= ==========

Registers that load in every cycle stay on the free clock: the pipeline
stages, the SRAM read data registers, the output register, the pointers, the
credit count, the sticky bits and the clear pulses. The copies change only at
the edge that ends a ``take``, so the configuration stage takes the clock one
cycle later, from ``take`` registered beside it. A gate opened by ``take``
itself would clock the stage on the same edge as the copies, and the stage
would load the old values. Each enable is the exact condition of its load,
taken from the registers of the stage that writes, and never a prediction from
the slot rotation, because a gap, a dropped symbol or a reset breaks the
rotation. The gates of registers with a reset also open while the reset is
held, so that a simulation that starts in reset clocks them. A group of more
than 64 flops is split between gates with the same condition, so that no
gate needs more than one level of buffers below it and the trees below the
gates are no deeper than those of the carrier contexts.

A gate that opens only on its condition is not enough where the data moves in
every cycle. The lane entries, the packing nibbles, the waiting late symbol
and the holding register also AND their data with their load condition, so
that the flops' data pins stay still while the gate is shut (run r13 puts
the cost of a moving data pin at 1.3 mW over these groups). An AND is smaller
than the hold multiplexer that 1.0 had, since the gate already holds the
value.

Floorplan
=========

The die is an L: its bounding box with the upper-right quarter removed. The
notch holds the front end's ADC and decimator. In the block's own database the
notch carries a placement blockage and routing blockages on every layer. The
abstract describes the L on the OVERLAP layer and puts no obstruction over the
notch, so the chip can place the front end there and reach the symbol pins.
Signals use Metal1 to Metal5, the power grid uses Metal5 and TopMetal1, and
TopMetal2 is left to the chip.

A 512x32 SRAM is 416.64 by 191.34 um, with every signal pin on one long edge in
Metal2 and its supply pins as Metal4 stripes. It blocks Metal1 to Metal4, and
Metal5 runs only horizontally over it, so no vertical wire crosses an SRAM. The
four SRAMs of a datapath stand in two rows that face each other across a
channel, which holds the diversity logic of those SRAMs. The inner row leaves a
gap in its middle through which the LLR streams pass. Datapath 0's group lies
along the top edge of the upper-left quarter, and datapath 1's along the
notch's lower edge in the lower-right quarter.

Each datapath also takes part of the lower-left quarter beside its band, with
its loop (L0 to L3) in one piece around the inner corner, fed from its symbol
pins on the notch's inner vertical edge. Control and both output stages sit in
the bottom-left corner, beside the APB pins on the left edge and the soft-bit
pins on the bottom edge.

The 51 pins of the notch's inner edge (``clk_dmd``, then ``sym1_*``, then
``sym0_*``) stand on Metal3 at seven tracks (2.94 um) from 2.94 um above the
inner corner, and end at 758.7 um, 7 um below the halo of ``u_sram3``. That
SRAM stands 11.6 um from the notch edge, so a pin beside it would have to be
left through that strip. The floorplan stops if the pins would reach the
halo.

The symbol bus of datapath 1 turns the inner corner beside the left end of its
SRAM group, where congestion is expected. The placer's congestion-driven cell
inflation must see that corner, in the manner of *A New Congestion-Driven
Placement Algorithm Based on Cell Inflation*, section 2.4 (Cell Inflation),
and the corner keeps a partial placement blockage that limits the cell density
there, as the spread factor of *Congestion Mitigation During Placement*,
section II, limits the circuits mapped to a region.

.. image:: images/tdmd_placed_r15.png
   :width: 560
   :alt: placed tdmd (run r15)

The picture shows the placement of run r15 (``make doc-pictures``):
datapath 0's SRAM group along the top of the upper-left quarter, datapath 1's
under the notch, the loops and control in the lower-left quarter, and the APB
and scan pins on the left edge.

Outline from the measured area
------------------------------

The outline follows from the first synthesis at W = 14 (run r01 of
``runs/``), which gives 411,100 um2 of cells with every flip-flop counted at
the size of its scan twin. Each quarter must hold two SRAMs side by side with
the 30 um gap between them, which takes 873 um with the core margins, so the
bounding box is 1,760 um wide. Its height follows from three quarters of the
box holding the rows and the SRAMs at 53% utilization of the rows:

===================================== =============== ===============
item                                  first outline   final outline
===================================== =============== ===============
growth after synthesis (trees,        18% (planned)   12% (measured)
repair, spares)
cells after growth                    485,100 um2     460,400 um2
rows needed at 53%                    915,300 um2     868,700 um2
eight SRAMs with halos (5 um, 10 um   721,300 um2     721,300 um2
on the pin side)
height, (rows + SRAMs) / (0.75 x      1,240 um        1,205 um
1,760 um)
===================================== =============== ===============

The first outline was 1,240 um high. Its routed layout grew by 12% and used
only 51.1% of the rows (run r04), so the outline was made as high as the
measured growth asks. The rule above leaves out the core margins and the
rows lost at the SRAM halos, and at 1,202 um the rows ended at 54.3%
(run r05), so the final height is 1,217 um, where the routed rows are at
52.9% (run r07), and at 52.8% once the reset trees replaced the repair's
chains (run r10).

============================= ============================
outline                       value
============================= ============================
bounding box                  1,760 x 1,217 um
notch (upper-right quarter)   880 x 608.6 um
die area (the L)              1,606,400 um2
SRAM channel, inner-row gap   60 um, 30 um
============================= ============================

As built on the site and row grid, the box is 1,759.68 x 1,217.16 um and the
notch 879.84 x 608.58 um.

Clock trees
===========

The ``clk_dmd`` pin sits on the notch's inner vertical edge just above the
inner corner, where both datapaths' loops meet, so the tree's root is central
to its heaviest loads. The root is an ``sg13g2_buf_8``; the tree builder's own
choice of a two-fold buffer there put 0.15 ns on every register's clock. IHP's Liberty limits every net, clock nets too, to
a fanout of 8, so the leaf clusters hold at most eight sinks. ``pclk`` comes in
on the left edge beside the APB pins and clocks only control.

The skew of each tree is held to 0.20 ns at the slow corner, over the
registers. That figure is what the stage budget leaves for clock variation:
of the 7.407 ns period of the fast grade, 0.26 ns of uncertainty, about
0.42 ns of clock to output, 0.37 ns of scan-flop setup and 0.32 ns of
derating leave 6.0 ns, of which the logic of a stage takes 5.8 ns.

Early SRAM clock
----------------

An SRAM read takes 6.45 ns from the clock to the data out at the slow corner,
6.77 ns with derating, and the 2:1 bank select and the read register's setup
follow it. At 7.407 ns that path misses by 0.24 ns with the SRAMs clocked with
the registers (run r18). The SRAM inputs have more than 4 ns to spare, so the
SRAMs take their clock early. Each datapath's four SRAM clock pins hang on a
buffer of their own (``sg13g2_buf_8``, or ``sg13g2_buf_16`` where that reaches
the offset from a lower tap), which is fed from a net higher in the tree than
the registers' leaves. The clock tree stage walks up the branch of the
register nearest the group and takes the first net from which the SRAMs lead
the registers' mean arrival by the planned offset. The SRAM pins are left out
of the tree builder's sinks, and the tap must keep the fanout limit of 8.

The offset is sized from the measured path: the 0.24 ns, 5% of derating on
each side of the SRAMs' own branch (about 0.09 ns for the 0.9 ns from the
tap) and a margin, 0.40 ns at the slow corner. The other corners scale with
the tree's delay, which at release 1.0 was 0.62 and 0.41 times the slow one.
Every SRAM clock pin must lead the registers' mean arrival by:

========== ================= =====================================
corner     lead              holds what
========== ================= =====================================
slow       0.35 to 0.60 ns   the read path at 7.407 ns
typical    0.20 to 0.40 ns   the same, scaled
fast       0.12 to 0.30 ns   the SRAM inputs' hold, scaled
========== ================= =====================================

``make clock-latency`` reads each SRAM pin's lead at every corner from the
clock report and holds it to this table. Every SRAM input is timed by
sign-off against the period less the lead, at every corner (``A_MEN`` and
``A_WEN`` need 0.31 to 0.97 ns of setup, the address less). The lead also
adds to the SRAM inputs' hold, so the hold buffers that release 1.1 put in
front of them (about 170) are gone. The skew bound above counts the registers
alone.

The trees run through the clock gates. Before the trees are built, each gate
moves to the centre of the registers that it clocks, so that the branch below
it, which switches only when it opens, stays short. The tree builder then
buffers every gate's output within the fanout limit and balances the
registers behind gates against the free ones. A gate and the buffers below it
are slower than a leaf buffer, and the builder balanced that by delaying
every free register, so with its buffers 300 um apart the gated tree grew
from 9 to 11 levels and its mean arrival by 0.32 ns at the slow corner (run
r14). With buffers up to 500 um apart the trunk needs fewer levels, and the
tree has 6 to 9. Without the SRAMs among its sinks (see *Early SRAM clock*)
the builder put its root at the centre of its loads, 0.38 mm from the pin,
and at 500 um the mean arrival moved +0.124 ns and the skew reached 0.218 ns.
At 700 um the trunk has one level less and both stay within their bounds
(run r19).

The chip's tree and port budgets rest on the mean clock arrival at the
block's registers, so each clock's mean arrival at every corner is held
within 0.1 ns of release 1.0's (``make clock-latency``, one of the own checks
of ``make signoff``). Insertion delay has no other bound and is reported with
the skew for each clock and corner.

Reset trees
-----------

Each reset reaches its registers through a buffer tree from the scan bypass
output of its synchronizer. Placement finds the two roots by walking up from
every register's reset pin through buffers, takes out what the first repair
has chained there, and builds each tree level by level from the loads up. A
level cuts its pins at the median of the wider side until each group holds at
most seven loads at the leaves, or eight above, and puts a buffer at each
group's centre. Seven loads is one under the fanout limit, so that a respin
can reset a spare flop from the nearest leaf. Leaves start as
``sg13g2_buf_1``, each level above one size larger and the root as
``sg13g2_buf_16``, and a buffer grows until its output slew is under 0.3 ns
at the slow corner. The trees are then kept from later repairs, which would
otherwise chain buffers into them again.

=============== ====== ====================== ==================================
tree            loads  buffers by level       insertion at the slow corner
=============== ====== ====================== ==================================
``rst_dmd_n``   1,476  211, 27, 4, root       1.31 to 1.54 ns, spread 0.24 ns
``presetn``     122    18, 3, root            0.62 to 0.74 ns, spread 0.13 ns
=============== ====== ====================== ==================================

The insertion counts from the bypass output to each reset pin, without
derating, on the extracted routed layout (run r10). On ``rst_dmd_n`` a repair
buffer stands between the bypass output and the tree's root, so its loads are
five buffers deep. Recovery and removal then have several nanoseconds to
spare, and the tree's spread matters only against the domain's single release
edge.

Speed grades
============

The block is sold at two grades of ``clk_dmd`` from one layout: 117.5 MHz
(8.51 ns), the standard grade, and 135 MHz (7.407 ns), the fast grade.
Everything else is the same at both, ``pclk``, scan shift, the port budgets
and the workload included. Sign-off judges each design, A0 and each respin,
at both grades on the same GDS and netlist:

=============== ====== ========= ================ =================================
level           design period    power at the     configuration
                                 workload
=============== ====== ========= ================ =================================
``tdmd``        A0     8.51 ns   at most 26.5 mW  ``signoff/tdmd.toml``
``tdmd_135``    A0     7.407 ns  at most 30.4 mW  ``signoff/tdmd_135.toml``
``tdmd_a1``     A1     8.51 ns   at most 26.5 mW  ``signoff/tdmd_a1.toml``
``tdmd_a1_135`` A1     7.407 ns  at most 30.4 mW  ``signoff/tdmd_a1_135.toml``
``tdmd_a2``     A2     8.51 ns   at most 26.5 mW  ``signoff/tdmd_a2.toml``
``tdmd_a2_135`` A2     7.407 ns  at most 30.4 mW  ``signoff/tdmd_a2_135.toml``
=============== ====== ========= ================ =================================

The functional SDC takes the period from ``DMD_PERIOD``, which each level's
configuration sets, and so do its bounds that follow the period (the reset
input's and the ``pclk`` to ``clk_dmd`` crossing's maximum delays). The fast
levels read ``design_135.json``, whose bench runs at 7.407 ns, so that the
power check sees the workload at the SDC's period. The layout is closed at
7.407 ns. Synthesis builds for 8.51 ns with A1's reserves, and timing repair
takes the paths that need it to 7.407 ns: built for 7.407 ns throughout, the
netlist took about 4,500 um2 more cells (run r19). The derivative is offered
at the standard grade alone (see *Derivative with four 1024x32 SRAMs*).

Late changes and spares
=======================

A0 is the signed-off design and A1 a metal-only respin with two changes. A0
provides for both.

* The erasure gate of A1 goes on the D side of the error register as one AND
  per error bit, with the two magnitude compares beside L2, so it needs no
  flip-flop. A0 keeps 0.6 ns of setup slack at sign-off on paths into the
  error register and 0.3 ns on paths out of the derotated register, whose
  outputs the compares will load, at both speed grades. Synthesis and timing
  repair read these reserves as maximum delays of the period less the reserve
  (``constraints/tdmd_reserve.sdc``), so that they build the paths for them.
  Sign-off reads only the functional and shift constraints and times the
  paths at the full period, and ``make a1-reserve`` reads the reserves from
  its extraction at 7.407 ns.
* Spare cells make up 2% of the standard-cell area, gates and scan flops. The
  ``clk_dmd`` spare flops stand on a 180 um grid, each with gates beside it,
  so that every ``clk_dmd`` register has a spare flop of its clock within
  129.3 um and every register a spare gate within 117.8 um (straight line
  between cell centres, run r38). A metal change cannot move a spare to the
  other clock, and A0's four ``pclk`` spare flops stand beside control, so
  nine ``pclk`` registers of the crossing unit lie up to 168.5 um from one,
  beyond the 150 um that the requirements set. A0's placement stays as it is
  under A1 and A2, and this miss stays listed in ``signoff/pending``. Beside each
  loop stand 58 spare gates by the derotated registers (16 NOR2, 12 NAND2,
  8 XOR2, 6 OR2 and a few of each other kind) and 38 by the error registers
  (20 AND2 among them), enough for the two compares of the erasure, one AND
  per error bit and the drivers of the erase signal. Beside control stand four
  ``pclk`` spare flops and 42 gates (16 AND2) for the STATUS decode, the
  flags' edge detection, set, write-one-to-clear and read-back. The groups
  are placed after timing-driven placement, beside the registers that they
  serve, and the spare flops sit on the ``clk_dmd`` and ``pclk`` trees and on
  the scan chains. No clock gate stands between a spare flop and its clock
  port, so that A1's flops clock in every cycle, and an own check of the
  final layout walks each spare's clock up to the port to hold that. The mix
  comes from a trial of A1 on the A0 layout (run r06), which found the
  first, smaller groups short of NOR2 and AND2.
* The overlay lock summary of each datapath is already synchronized into
  ``pclk`` and readable in STATUS, and the bits beside it are free for the
  flags.

A second respin, A2, followed with a change that A0 did not provide for, and
it is made from the spares that A1 left (see *The respin A2*).

The respin A1
=============

A1 is A0 with two changes, made in metal from the spares that A0 places. Every
other behaviour of A0 holds in A1.

Erasure
-------

In L2 a symbol is erased when ``|yI|`` < 512 or ``|yQ|`` < 512, where ``|y|`` is the
magnitude of the 14-bit two's complement value (``|-8192|`` is 8,192, so that
value is never erased). An erased symbol loads 0 into the error register, so
the PI filter takes no step from it and the noise estimate counts it as zero
error. Its valid bit, slot and frame start pass as in A0, and the demapper,
the amplitude estimate and the diversity buffer see the symbol unchanged.

Lock-loss flags
---------------

STATUS bit 5 (``lost0``) and bit 7 (``lost1``) are sticky flags on ``pclk``.
The flag of datapath k is set in the ``pclk`` cycle after STATUS.lock_k is
seen to fall from 1 to 0, and stays set until firmware writes STATUS with a 1
in that bit. A write to STATUS completes at once and without ``pslverr`` in
A1, and its other bits are ignored. A set and a clear in one cycle leave the flag set.
``presetn`` clears both flags. A reset of ``clk_dmd`` alone clears the lock
summaries, so it sets the flag of each datapath that was locked.

Making A1
---------

A1 is an ECO on A0's routed database. Every gate of the change takes the
nearest unused spare of its kind, its inputs come off the spare ties, and
only the nets whose pins changed are routed again. No cell is added, moved or
resized, so every layer below Metal1 stays as in A0.

* Each compare finds ``|y|`` < 512 from the top five bits of the derotated
  register (all 0, or all 1 with any lower bit set) in 17 gates, one A21OI
  of them giving "large". Two AND2 combine the two components into the keep
  signal, each for eight error bits, and one AND2 per error bit sits on the D
  side of its error register, nearest to it.
* The STATUS decode takes 10 gates on ``paddr[11:2]``, and the strobes of a
  completed write and read 7 more. Each flag uses two spare ``pclk`` flops,
  one holding the last lock summary for the edge and one holding the flag,
  on the nearest leaf of the APB reset tree that has room. Its read-back is
  ORed into ``prdata``, and an AND2 in front of the ``pslverr`` port buffer
  removes the error of a STATUS write.

* Every net that the change loads stays within the fanout limit of eight.
  A derotated bit whose register already drives too many loads is taken
  from a repair buffer behind it, or through a spare ``sg13g2_buf_2`` hung on
  its Q, and the ECO stops before routing if any touched net would drive
  more than eight.

The change takes 139 spare gates, one of them such a buffer, and 4 spare
flops (run r11).

Each change has its own RTL, model and testbench patches beside the frozen
files, and the lock-loss patches apply on top of the erasure's. Make applies
both sets to one copy of the tree (``build/a1/src``), from which A1 is
synthesized, simulated and signed off. The erasure's set alone goes to a
second copy (``build/a1/erasure/src``), where the model writes a bench run of
its own, ``erasure``, with the threshold symbols and the low-amplitude port of
the ``lock_loss`` run but no flags. ``make bench`` runs it in that copy.

The ECO makes the changes in the same order, and each step is proved on its
own. Once the erasure is wired, the ECO writes the netlist as it stands,
before any net is routed again, and goes on with the flags. The proofs and
the cases that show they can fail are these:

=========================== ========================== ========== ==========================
netlist                     RTL                        required   make target
=========================== ========================== ========== ==========================
after the erasure step      with the erasure alone     PASS       ``a1-equiv-erasure``
final A1                    with both changes          PASS       ``a1-equiv``
final A1                    with the erasure alone     FAIL       ``a1-equiv-erasure-bad``
final A1                    A0                         FAIL       ``a1-equiv-bad``
=========================== ========================== ========== ==========================

The respin A2
=============

A2 is A1 with a third change, made in metal from the spares that A1 left.
A1's two changes and every other behaviour of A1 hold in A2.

Overlay gate
------------

The 5-bit overlay LLR that a symbol takes from the demapper to the diversity
unit is 0 when the lock bit of the symbol's carrier is 0. An early copy is
then stored as 0, a late copy adds 0 to its partner, and a late copy sent
alone goes out as 0. The base LLRs, ``overlay_valid``, ``combined``,
alignment, the records, the sticky bits, STATUS and A1's flags behave as in
A1.

The lock bit is the estimator's lock of the symbol's own carrier while the
symbol is in L3 (``lock_now``, picked from the four lock registers by
``error_slot``, the slot of the symbol in L3). The symbol's lock update and
the demapper's overlay register load on the same edge, so the bit is the
one that the carrier's previous symbol wrote. It must not be picked by
``dm_slot``, which belongs to the symbol one cycle ahead.

For example, carrier 2 of datapath 0 has symbols n-1, n and n+1 four cycles
apart. The noise update of symbol n-1 takes the level under lock_on, and its
lock write sets lock[2] at the edge that loads its own overlay LLR. Symbol
n-1 was gated by the old 0 and goes out with an overlay LLR of 0. Symbol n is
in L3 four cycles later, sees lock[2] = 1, and its LLR passes. Had
``dm_slot`` picked the bit, symbol n would have been gated by the lock of
carrier 1, whose symbol is one cycle ahead of it.

Every lock bit is 0 after reset, so the overlay LLRs of a carrier are 0 from
a reset of ``clk_dmd`` until its loop locks, and again while it has lost lock.

A2 has no enable and is always on. An enable would need a register bit on a
``pclk`` flop, and none is left. The four ``pclk`` spares beside control went
to A1's flags, and the spare flops of the grid are all on ``clk_dmd`` (40 free
on the standard block and 36 on the derivative after A2). A ``clk_dmd`` spare
cannot be moved to ``pclk`` without changing the sinks of the clock trees and
a scan chain, which a metal-only respin keeps as they are. The integration
notes give the lock thresholds that keep every overlay LLR.

Making A2
---------

A2 is an ECO on A1's routed database of each design. As in A1, only the nets
whose pins changed are routed again, and no cell is added, moved or resized.
The lock bit comes from three spare MUX2 beside the lock registers. Their
select bits are the ``error_slot`` registers, each through a spare
``sg13g2_buf_2`` beside its register, so that the long wire loads only the
buffer.

The gate is each overlay register's own scan multiplexer. An OR2 of
``scan_en`` and the inverted lock bit drives the register's scan enable, and
an AND of ``scan_en`` and the chain's data drives its scan input. Outside
shift an unlocked carrier makes the register load its scan input, which the
AND holds at 0, and a locked carrier loads D as before. In shift both pins
follow ``scan_en``, so the chains shift as in A1. The gate therefore stands
on the input side of the overlay register and never in the diversity unit.
The LLR's path to D takes no spare, and nothing of A2 loads the SRAM partner
path or touches control or ``prdata``.

A gate on D was tried first. Run r28 made A2 on A1's routed database of both
designs before the RTL patch was final, at each design's fastest grade and
with the flow's own extraction. Its first gate was an AND2 per overlay bit,
the one nearest to the register, with the slot bits straight from Q. The
second took the spare, AND2 or MUX2, that adds the least wire between the
data's driver and the register, with the slot bits buffered. The nearest AND2
or MUX2 stands 95 to 110 um from datapath 0's overlay registers, on a spare
grid of 180 um pitch, so any choice adds 186 um of wire or more. The gate and
its wire took 0.31 ns from the path out of the overlay gain register through
the multiplier, which had +0.448 ns in A1. On the standard block at 7.407 ns
(datapath 0 / datapath 1):

=============================== ================== ================== =========
gate                            into the overlay   out of             WNS
                                register           ``error_slot``
=============================== ================== ================== =========
AND2 on D, nearest              -0.029 / -0.071 ns -0.005 ns          -0.071 ns
AND2 or MUX2 on D, least wire   -0.060 / +0.054 ns +0.237 / +0.445 ns -0.060 ns
scan multiplexer                +0.446 / +0.618 ns +0.242 / +0.442 ns +0.233 ns
=============================== ================== ================== =========

With the scan multiplexer the worst path of the standard block stays A1's,
the SRAM read at +0.233 ns, and the derivative keeps its +0.613 ns at
8.51 ns. Hold at the fast corner is +0.078 ns on the standard block and
+0.066 ns on the derivative. The new paths from the lock and ``error_slot``
registers to the overlay registers have 3.887 and 4.265 ns of setup slack on
the standard block and 4.986 and 4.943 ns on the derivative. The ECO routes
its nets on Metal2 and Metal3, and reaches pins through Metal1 where the
router needs it. It keeps the wiring of the nets that it touches, and the
router joins their new pins, so that Metal5 stays as in A1 (the integration
notes list the layers that change). The router gives the wire of a pin that
changes net to the new net and trims what that net leaves unused, so on the
derivative three scan inputs take spares named in its settings, from which
the new nets take over the Metal5 runs of their chains whole (run r33). Run
r28 routed 75 nets again on the standard block and 78 on the derivative, with
no router, antenna or wiring fault.

Each datapath of the standard block takes 13 spare gates:

============================================ ===================================
use                                          spares
============================================ ===================================
``error_slot`` bits to the lock multiplexers 2 ``sg13g2_buf_2``
lock bit of the symbol's carrier             3 MUX2
unlocked                                     1 inverter
``scan_en`` for the gate                     1 ``sg13g2_buf_2``
scan enable of the overlay registers         1 OR2
scan inputs of the overlay registers         5 AND2, or MUX2 with A0 tied low
============================================ ===================================

``scan_en`` takes a buffer because its leaf had no room for the new loads
within the fanout limit of 8. On the derivative, datapath 1's slot register
already drove eight loads, so one more buffer takes one of them off its Q,
and its ``scan_en`` leaf had room. A2 therefore takes 26 spare gates and no
flop in each design: 11 MUX2 and 5 AND2 on the standard block (12 and 4 on
the derivative), 6 ``sg13g2_buf_2``, 2 inverters and 2 OR2.

A2's RTL, model and testbench patches apply after A1's two sets to a copy of
the tree (``build/a2/src``, and ``build/1k/a2/src`` for the derivative), from
which A2 is synthesized, simulated and signed off. Its bench run,
``overlay_gate``, drives one satellite of an ensemble at an amplitude that
stays unlocked while its partner locks, aligned and unaligned, and a carrier
that loses lock while symbols flow. The testbench itself checks that the
locked satellite's LLR goes out alone and that a late copy of an unlocked
carrier sent alone goes out as 0, because a model that followed the wrong
slot would agree with the RTL. Every run also checks that the first word of
each carrier after a reset has an overlay LLR of 0 unless it is combined.
``tests/a2_mutants.sh`` runs five mutants of the gate (the lock inverted,
``dm_slot`` for ``error_slot``, one bit left ungated, the lock summary for
the carrier's lock bit, and the lock bit after the symbol's own update), and
the bench must catch every one; it does on both designs.

The proofs run on each design:

=========================== ========================== ========== ==========================
netlist                     RTL                        required   make target
=========================== ========================== ========== ==========================
final A2                    with all three changes     PASS       ``a2-equiv``
final A2                    A1                         FAIL       ``a2-equiv-a1``
A2 selecting by ``dm_slot`` with all three changes     FAIL       ``a2-equiv-dm-slot``
=========================== ========================== ========== ==========================

The third netlist is a copy of A2 whose lock select is wired to ``dm_slot``.
The proof against A1's RTL fails on any difference, so the ``dm_slot`` copy
is the case that shows the proof catches the likely wiring error. The XOR of
every layer below Metal1 against A0 must be clean (``a2-xor``), and
``a2-layers`` lists the layers that differ from A1. ``a2-spare-use`` checks
that no cell is added, removed or given another master, and that the spares
that take a function are exactly those of the ECO's list. The scan shift
simulation and the four-state check run on A2's final netlist as on A1's.

A2 is judged as ``tdmd_a2`` (8.51 ns) and ``tdmd_a2_135`` (7.407 ns) with the
standard block's limits of each grade, and as ``tdmd_1k_a2`` (8.51 ns) with
the derivative's. Each level is held to its design's A0 in the ports, pins,
outline, placement, clock tree and layers below Metal1.

The stepping B0
===============

B0 is the next stepping of the standard block, a full-layer build that holds
A1's two changes and A2's in its RTL, each behind an enable bit of a new
register, CONTROL. With CONTROL at 0, B0 is A0: the same behaviour at every
port and at every register that A0 has. With all three bits set it is A2,
symbol for symbol. B0 takes A0's place in the chip, on the same outline,
notch, pins, SRAM places, power grid and abstract. The derivative with four
1024x32 SRAMs stays as it is in release 1.4.

Function
--------

============ ======================================== =================== ===========
CONTROL bit  turns on                                 acts in             as in
============ ======================================== =================== ===========
0            the erasure gate on the loop's error bus ``clk_dmd``, by the A1
                                                      configuration
                                                      transfer
1            the lock-loss flags, STATUS bits 5 and 7 ``pclk``, at once   A1
2            the unlocked-overlay gate                ``clk_dmd``, by the A2
                                                      configuration
                                                      transfer
============ ======================================== =================== ===========

The erasure gate zeroes the error register's input while either derotated
component's magnitude is under 2^(W-5), as in *The respin A1*. The lock-loss
flags are set, read and cleared as in A1, and while bit 1 is 0 they are held
at 0 and a write of STATUS answers with ``pslverr`` as in A0. The overlay
gate zeroes the overlay LLR of a symbol whose carrier's lock bit, picked by
``error_slot``, is 0, as in *The respin A2*. Every enable resets to 0.

CONTROL is a configuration register. A write of it loads a configuration
transfer whose mask holds CONTROL alone, and bits 0 and 2 reach the
``clk_dmd`` copies on the transfer's request as every other configuration
register does (see *Configuration crossing*). The transfer carries two more
bits and one more mask bit, and takes the same number of cycles as before.
Bit 1 has no copy on ``clk_dmd``, because the flags live on ``pclk``, and it
acts from the ``pclk`` edge that completes the write.

A read-only field of CONTROL returns the enables in force: bits 0 and 2 as
the ``clk_dmd`` copies hold them, each through a two-stage synchronizer into
``pclk``, and bit 1 as the APB register holds it. Firmware can therefore see
when a change has reached the datapaths, and see the state that a ``presetn``
alone leaves. A second read-only field names the stepping. It is driven by
tie cells, a tie-high and a tie-low cell beside each bit, so that a metal
respin can give a later stepping its own code. ID keeps release 1.0's value.

Resets and switching
--------------------

B0's resets do what A0's do, and CONTROL follows the other configuration
registers:

* After both resets every enable is 0 in the APB register and in the copies,
  and B0 runs as A0.
* ``rst_dmd_n`` alone keeps CONTROL, and the reload at its end loads bits 0
  and 2 into the copies with every other configuration register, before
  ``symK_ready`` rises.
* ``presetn`` alone returns CONTROL to 0. Bit 1 is off at once, so the flags
  read 0 and a STATUS write answers with ``pslverr``. The copies of bits 0 and
  2 keep their values, so the erasure and overlay gates stay on. A later write
  of another configuration register does not change them, since its mask
  leaves CONTROL out. They change at the next write of CONTROL, or at the
  reload after the next ``rst_dmd_n``.

For example, firmware writes CONTROL = 0x7 and waits for STATUS.cfg_busy to
clear. CONTROL then reads 0xB000_0707. A ``presetn`` alone follows, and
CONTROL reads 0xB000_0500: nothing is enabled in the APB register, yet both
``clk_dmd`` gates are still on. Firmware writes CONTROL = 0x7 again and
reads 0xB000_0707, or writes 0 and reads 0xB000_0000 once the transfer has
ended.

An enable that changes while symbols flow acts at the next symbol that
reaches its gate's register: the error register for the erasure gate (in
cycle 2 of *Units and pipeline*), and the demapper's overlay register for the
overlay gate (in cycle 3). A symbol in flight may
meet the old setting at one gate and the new one at the other, as with any
configuration write. An early copy that is already stored in the diversity
buffer keeps the LLR that it was stored with, so a late copy that combines
with it may add an ungated early LLR after the gate is on, or a gated one
after it is off. Firmware that needs a change to apply from a given symbol
stops the streams as described in *Configuration crossing*.

What differs from A0, A1 and A2
-------------------------------

================================ ================ ================ ================ ================
item                             A0               A1               A2               B0
================================ ================ ================ ================ ================
erasure gate                     none             always on        always on        CONTROL bit 0
lock-loss flags, STATUS write    none, pslverr    always on        always on        CONTROL bit 1
unlocked-overlay gate            none             none             always on        CONTROL bit 2
CONTROL at 0x02C                 pslverr          pslverr          pslverr          present
gate of the overlay LLR          none             none             scan multiplexer AND on D
spare cells                      A0's grid        A0's, partly     A0's, partly     B0's grid
                                                  used             used
================================ ================ ================ ================ ================

The gates are synthesized from the RTL, so in B0 the overlay gate is part of
the logic into the overlay register, and a scan test of B0 captures as in A0
with every enable at 0.

Making B0
---------

B0's RTL stands in ``rtl/b0``, in files of its own for the units that change
(top, registers, crossings, datapath, strip loop, estimator, demapper) and a
tie-cell wrapper for the stepping field. The other units are A0's files.
Its design files give the two grades, and its flow settings are layered on
the standard block's, so nothing that the released levels read changes.

B0 has 20 flops and one clock gate more than A0, in the register groups of
*Modes, scan and clock gating*:

=========================== ================== ==================
group                       A0 flops and gates B0 flops and gates
=========================== ================== ==================
APB configuration words     4 to 32, 6 gates   3 to 32, 7 gates
transfer register           48 and 49, 2 gates 50 and 50, 2 gates
``clk_dmd`` copies          40 and 32          42 and 40
configuration stage         36 and 32          38 and 32
=========================== ================== ==================

The new copies add no crossing but the read-back, which passes through a
two-flop ``tdmd_sync``. The erasure gate is an AND in front of the error
register as in A1, and the overlay gate an AND in front of the demapper's
overlay register, both synthesized with the logic around them.

B0 reads A0's floorplan, pins, SRAM placement, halos, power grid and
blockages from the same scripts, and redoes placement, clock trees, routing
and fill. The SRAM early clock, the clock-gate plan, the fanout limit of 8
and the bound on the mean clock arrival (within 0.1 ns of release 1.0's) stay.
A0's timing reserves for A1 and A1's two loop groups of spares are dropped,
since their changes are in the RTL, and the area goes to a finer spare grid
and to ``pclk`` spares beside control and beside the crossing unit.

The tree builder clusters sinks without regard to the SRAMs, and over an
SRAM the clock layers run horizontally alone (Metal5). A buffer whose loads
lie above and below an SRAM is therefore routed round it through a channel
between SRAMs, and on one B0 layout such a net took 2,056 um of wire and made
its registers 0.07 ns later than any other (run r38). B0's flow gives the far
loads of each such buffer a copy of it, placed among them and driven from the
same net. It does so only where the loads are the lowest buffers or the
registers, since a split higher up upsets the balance of the levels above.

The picture is B0's routed layout (run r38), with A0's SRAM places and notch.

.. image:: images/tdmd_b0_routed_r38.png
   :width: 480
   :alt: routed B0 (run r38): SRAM groups top left and under the notch

B0's spares
-----------

A gate put on D of a register costs 0.13 to 0.17 ns and some 0.3 ns for each
100 um between the register and the spare, because the register's own
driver, mostly a one-fold cell, then drives the detour (run r31 on A0's
layout at 7.407 ns). A0's 180 um grid left half the registers farther than
74 um from a spare of any kind, and an AND2 on D of the worst registers of
the SRAM read, L1, L3, estimator and demapper groups took them to -0.35 ns,
a MUX2 to -0.89 ns. B0 therefore lays its gates out apart from its flops:

* a lattice of points in rows 110 um apart, the points 220 um apart along a
  row and every other row shifted by 110 um, so that no place in the rows is
  farther than 110 um from a point in Manhattan measure, with a point of its
  own for any register beyond that, and the gate kinds in turn at every
  point up to the budget;
* clusters among the registers of the groups that had less than 0.5 ns, one
  for each tile that holds such registers: two AND2 and two MUX2 in each
  60 um tile of SRAM read registers and each 80 um tile of derotated
  registers, and an AND2 and a MUX2 in each 80 um tile of phase and demapper
  registers and each 60 um tile of estimator registers;
* flops on A0's 180 um grid, all on ``clk_dmd``, which leaves every
  ``clk_dmd`` register within 141.5 um of one, and eight ``pclk`` flops with
  40 gates beside control and the register file, on the ``pclk`` tree and its
  scan chain;
* a ``pclk`` flop of its own for any ``pclk`` register that the first
  placement leaves more than 130 um from a ``pclk`` spare flop. Two such
  flops stand beside the crossing unit's status synchronizers and the
  ``presetn`` synchronizer, which lie up to 167.4 um from control's spares,
  and every ``pclk`` register then has one within 110.2 um.

Every register has a spare gate within 109.1 um. All reach figures are
straight lines between cell centres on the routed layout (run r38).

No spare flop stands beside a gated branch (review finding B2), and no clock
gate stands between a spare flop and its clock port. The spare share is
taken of the placed cells grown by 12%, the growth that A0 and B0 both show
to the routed layout, and the inputs of a group take the tie cell of a group
up to 60 um away where it has room. The mix on B0's layout (run r38):

==================== ====== ============ ============================================
group                cells  area (um2)   kinds
==================== ====== ============ ============================================
lattice, 62 points   146    1,807        AND2 and MUX2 at each point, INV at 22
clusters, 105        300    4,082        AND2 150, MUX2 150
control              48     891          8 ``pclk`` flops, 40 gates of eight kinds
flop grid, 40 points 40     2,540        ``sg13g2_sdfrbpq_1`` on ``clk_dmd``
``pclk`` points, 2   2      127          ``sg13g2_sdfrbpq_1`` on ``pclk``
all spares           536    9,448        2.06% of the 457,931 um2 of routed cells
==================== ====== ============ ============================================

The budget goes to AND2 and MUX2 first, the two forms of a gate on D, and
then to inverters, so NAND2, NOR2, OR2, A21OI, XOR2 and buffers are left at
control alone (18 cells). AND2 with an inverter, or a MUX2, makes any other
function at the cost of a cell more. Layouts that gave the lattice every kind
(run r32) missed the bound on the mean clock arrival or the skew.

The rows hold 868,297 um2, so 53% is 460,197 um2. A0's routed layout left
3,892 um2 of that. B0's logic took 2,001 um2 of it before the spares (the
placed cells, 421,935 um2 against A0's 419,934). The tree, the ties and
repair for the margin below took part of the rest, and 2,266 um2 are left at
52.7%. The spares themselves take 292 um2 less than A0's 9,740 um2, because
A1's loop groups (1,728 um2) are gone.

Without A1's reserves, repair left L1 at +0.108 ns and L3, the estimators and
the demapper at 0.27 to 0.29 ns, less than the gate alone costs, so B0's
repair after the tree works for a setup margin of 0.2 ns. On B0's layout an
AND2 on D keeps positive slack in the estimators, L1 and the error register,
and misses by 0.009 ns at the SRAM read, 0.10 ns at the demapper and 0.34 ns
at L3. A MUX2 keeps it at the error register alone and misses by 0.01 to
0.13 ns elsewhere and by 0.32 ns at L3 (run r38, which gives every group).
The trial's four L3 samples are the four carriers' bit 23 of the phase,
which one XNOR2 drives, so it hangs four detours on that one-fold driver at
once. An AND2 on one of them alone keeps +0.138 ns (59 um, run r38).

RTL freeze
==========

The RTL is frozen as of commit 951a388, with ``DEROT_WIDTH`` 14. The first
whole sign-off of the routed layout asked for no RTL change. The outline
declared at the freeze (1,760 x 1,240 um) was then tightened to the one
above, without any change to the RTL, once the routed area was known: the
bounding box is 1,760 x 1,217 um, the notch 880 x 608.6 um and the die area
1,606,400 um2 as the L. The sign-off command reports the bounding box,
2,141,800 um2, as ``die_area_um2``. A later RTL change needs a reason from a
report, a review or a failing test, and A1's changes stand as patches beside
the frozen RTL. A2's change stands beside it in the same way, as a patch
applied after A1's.

Release 1.1 changed the RTL once more, for power. Run r13 broke release 1.0's
31.1 mW down by register group and found about 5 mW in flops that hold their
value behind an enable multiplexer. The changes put those groups behind
clock gates of their own (see *Modes, scan and clock gating*) and change no
port, register read or timing at the ports. The bench and its cases are
those of release 1.0, unchanged, and A1's two patch sets apply to the gated
RTL as they did to the frozen one.

Release 1.3 changes no logic of the standard block. The assertions of the
diversity and output units now stay off until the reset is known, because
the four-state simulator failed them at the first two ``clk_dmd`` edges,
before the reset synchronizer held a known value. The derivative's own four
files stand beside the standard ones.

Derivative with four 1024x32 SRAMs
==================================

The derivative is the same block for a chip with less room. Its diversity
buffer sits in four RM_IHPSG13_1P_1024x32_c2_bm_bist SRAMs, one for each
ensemble, in place of the eight 512x32 ones, and it is laid out on an
outline of its own. It is offered at the standard grade alone, 117.5 MHz
(8.51 ns). Nothing that is seen at the ports and registers differs from the
standard block (*tdmd interface*).

What stays the same
-------------------

The carriers and datapaths, the pipeline and its arithmetic, the diversity
buffer's order of processing and alignment, the output, the clocks, resets,
crossings and modes, the clock gating groups, the scan chains and the reset
trees are those of the standard block. So are the spare rule and both A1
changes, with A1's reserves of 0.6 ns into the error register and 0.3 ns out
of the derotated register kept at 8.51 ns, the derivative's only period. The
pins keep their sides and order, and ``pclk``, scan shift and the port
budgets are unchanged. The memories, the read timing, the outline, the
floorplan, the mean clock arrival and the power differ, as below.

The derivative has its own design file, ``design_1k.json``. It lists its own
versions of the four files that differ (the SRAM wrapper, the diversity unit,
the datapath and the top, in ``rtl/1k``) under the same module names, so the
top stays ``tdmd`` and the locked bench runs on it unchanged. Its flow
settings (``flow/settings_1k.tcl``) give its macro, its outline and one row
of SRAMs for each datapath. The floorplan, the early SRAM clock and the
placed-design check find each macro's datapath, ensemble and bank from the
diversity registers that drive its address and enable, not from its
instance name, so they serve both designs.

The standard block must stay exactly as released. Every file that its four
levels read keeps its content, or changes only where its synthesized netlist
and routed GDS stay identical to release 1.2's. An equivalent netlist would
not be enough, because a change of the RTL alone can move the clock tree (in
run r19 one took the skew to 0.218 ns and the mean arrival +0.124 ns). The
netlist keeps release 1.2's digest and the GDS shows no difference on any
layer against a build of commit 498991c (run r23), and CI checks the digest
(``make netlist-digest``).

Memories
--------

==================== ============================ ============================
item                 standard block               derivative
==================== ============================ ============================
SRAMs                8 x 512x32                   4 x 1024x32
macro size           416.64 x 191.34 um           416.64 x 336.46 um
SRAM area            637,760 um2                  560,731 um2
with halos           721,300 um2                  608,320 um2
macro of ensemble e  ``u_sram(2e + bank)``        ``u_sram(e)``
==================== ============================ ============================

The halos are 5 um wide, and 10 um on the pin side, in both designs.

Index i of an ensemble's buffer lives at word i[12:3], nibble i[2:0] (bits
4n+3 to 4n), of the ensemble's own macro. There is no bank bit. The
diversity unit already makes at most one SRAM access a cycle for an
ensemble, because a late symbol is never processed in the same cycle as an
early symbol of its ensemble and a full word is written in the cycle after
the early symbol that completes it. Each ensemble therefore drives one
enable, and no bank select stands in front of the read register, which
takes the macro's output straight. The packing register, the partner's
bypass and the rules for a read and a write that meet (see *Storage*) are
unchanged.

The wrapper ``tdmd_sram`` ties the BIST inputs low, the bit mask high and
``A_DLY`` to 1 as before, and deselects the macro in scan mode. One tie cell
serves up to eight neighbouring constant pins.

Read timing
-----------

The 1024x32 macro reads more slowly. At the table point where the 512x32
reads in 6.45 ns at the slow corner, it reads in 7.32 ns, or 7.69 ns with
derating, 0.91 to 0.93 ns more. The plan estimated that at 8.51 ns, after
0.26 ns of uncertainty and 0.37 ns of scan-flop setup, the read register
would have about +0.19 ns with the macro clocked with the registers, and
about +0.1 ns once wire and the variation of the SRAMs' own clock branch are
counted. The early SRAM clock therefore stays (see *Early SRAM clock*), with
its tap sized for 0.40 ns at the slow corner and held to the same window at
every corner, which brings the read to about +0.35 to +0.45 ns (estimate).
Every macro input is timed by sign-off against the period less the lead. On
the routed layout the lead came out at 0.442 to 0.457 ns at the slow corner,
and the read registers have +0.614 ns on sign-off's slow extraction, the
least of the 128 read paths (run r25).

At placement, with ideal clocks and so without the lead, the SRAM read was
the nearest path group at +0.288 ns, with 128 endpoints within 0.5 ns, and
every other group had more than 0.5 ns (run r24, ``make DESIGN=1k trial``).
The routed layout has +0.633 ns of setup at the slow corner and +0.066 ns of
hold at the fast corner (run r25).

At 7.407 ns the read would be about 0.55 ns short even with the lead
(estimate). A 135 MHz derivative would need a two-cycle read, and it is not
offered.

Outline
-------

Each quarter still holds two SRAMs side by side, so the width stays
1,760 um. The height follows from the derivative's first synthesis in the
same way as the standard block's (see *Outline from the measured area*),
with one row of SRAMs for each datapath:

============================================ ===============
item                                         derivative
============================================ ===============
cells after synthesis, flops as scan flops   406,041 um2
after 12% growth                             454,766 um2
rows needed at 53%                           858,049 um2
four SRAMs with halos                        608,320 um2
height, (rows + SRAMs) / (0.75 x 1,760 um)   1,110.9 um
============================================ ===============

The cell area is that of the first synthesis (run r24).

The height is set at 1,111.3 um and fixed since. On the site and row grid
the bounding box is 1,759.68 x 1,111.32 um, 1,955,567 um2 against a limit
of 2,010,000 um2, the notch 879.84 x 555.66 um and the L 1,466,676 um2. The
free rows hold 851,696 um2, used at 47.6% after synthesis, 50.6% placed,
52.4% after the clock trees and 52.5% routed (run r24), within the 52 to
53% that the outline aims at. The plan's estimate was a box of about
1.98 mm2, 1,130 um high.

================================ ================== ==================
figure                           standard, 1.2      derivative
                                 (run r20)          (run r25)
================================ ================== ==================
cells from synthesis             25,106             24,727
cell area                        456,305 um2        447,480 um2
wire length                      1,356,250 um       1,177,300 um
timed endpoints                  16,933             16,736
================================ ================== ==================

Floorplan
---------

A datapath's two SRAMs stand in one row, side by side 30 um apart with their
pins down. Datapath 0's (``u_sram0`` and ``u_sram1``) are flush with the top
edge of the upper-left quarter, and datapath 1's (``u_sram2`` and
``u_sram3``) stand under the notch's lower edge against the right edge. The
diversity logic of each pair sits below its pin edge, so the channel between
two facing rows goes. The loops stay around the inner corner, fed from the
symbol pins on the notch's inner vertical edge, and control and both output
stages stay in the bottom-left corner by the APB and soft-bit pins. The
congestion-driven placement and the partial blockage at the inner corner are
those of the standard block.

The 51 pins of the notch's inner edge keep their order, layer and pitch from
2.94 um above the inner corner. They end at 705.75 um, 55.3 um below the
halo of datapath 0's SRAMs at 761.08 um (run r24).

A global route of the placement puts the inner corner, a window of 200 x
400 um left of the notch corner, at a mean congestion of 61.2% and a 90th
percentile of 80.0%, with 10 of its 1,458 routing cells at the map's cap of
100% (run r24).

.. image:: images/tdmd_1k_routed_r25.png
   :width: 560
   :alt: routed derivative with four 1024x32 SRAMs (run r25)

The picture shows the routed derivative of run r25
(``make DESIGN=1k doc-pictures``), with datapath 0's SRAMs along the top of
the upper-left quarter and datapath 1's under the notch.

Clocks
------

The trees are built as in the standard block (see *Clock trees*). Each
datapath's two SRAM clock pins hang on an ``sg13g2_buf_8`` of their own, fed
from a tap up the tree that the flow estimates at 0.445 ns (datapath 0) and
0.446 ns (datapath 1) ahead of the registers' mean arrival (run r25). The
lead is held to the window of *Early SRAM clock*, and the skew bound of
0.20 ns over the registers holds, at 0.130 ns on ``clk_dmd`` and 0.032 ns on
``pclk`` (run r25).

The derivative goes into a new chip, so its mean clock arrival is its own
and is not held to release 1.0's. ``make DESIGN=1k clock-latency`` holds it
to the fanout limit and the SRAM lead window alone. The integration notes
give the measured arrival and lead to the chip.

Power
-----

Release 1.2's 3.06 mW of SRAM power at the workload is about 2.18 mW of
reads, 0.62 mW of writes and 0.26 mW of idle clock edges. A 1024x32 read
takes 1.34 times the energy and a write 1.39 times, and four idle macros
cost about 0.13 mW less than eight, so the plan estimated the SRAMs at about
3.93 mW and the derivative at about 26.0 mW. It draws 25.287 mW at the
workload (run r25), within the limit of 26.5 mW, so the plan's fallback, a
read data register kept as a copy of its word, is not built. Power by kind
beside release 1.2's standard grade is given in run r25's record: the SRAMs
take 3.83 mW, 0.76 mW more than the eight 512x32 ones, and the other logic
0.52 mW less, since the derivative is repaired for 8.51 ns where the
standard layout is repaired for 7.407 ns.

The static IR drop at the workload is 0.060% of the supply (sign-off, run
r25), and at 0.5 toggles a cycle on every net 0.098% on VDD and 0.095% on
VSS (``make DESIGN=1k ir``), so the block's share stays 0.2% as for the
standard block. The grid's worst current is 11.6% of its limit, on Metal1
(``make DESIGN=1k current-density``).

Levels and verification
-----------------------

=============== ====== ========= ================ ==================================
level           design period    power at the     configuration
                                 workload
=============== ====== ========= ================ ==================================
``tdmd_1k``     A0     8.51 ns   at most 26.5 mW  ``signoff/tdmd_1k.toml``
``tdmd_1k_a1``  A1     8.51 ns   at most 26.5 mW  ``signoff/tdmd_1k_a1.toml``
``tdmd_1k_a2``  A2     8.51 ns   at most 26.5 mW  ``signoff/tdmd_1k_a2.toml``
=============== ====== ========= ================ ==================================

Every level takes the standard grade's limits with the derivative's bounding
box of at most 2,010,000 um2 (``signoff/tdmd_1k.limits.toml``).
``make signoff`` runs them beside the standard block's six.

Sign-off's bench check runs the locked bench and its cases on the
derivative's design file. The locked local runner builds the 512x32 model
alone, so the derivative's local runs go through ``tests/run_bench.sh``,
outside the locked testbench. On the derivative the bench covers 100% of
lines and 99.1% of branches, and it catches 29 of 30 mutants drawn over all
modules and 20 of 20 in control logic. The survivor is the standard block's, the clock
of lane entry 8's finish gate inverted. The placed netlist is proved equal to
the RTL (run r25).

The spares follow the standard block's rule on the derivative's placement:
817 cells of 9,575 um2 (2.14% of the cell area), 40 of them flops (run r25).
Every ``clk_dmd`` register has a spare flop of its clock within 133.9 um and
every register a spare gate within 127.2 um, but 11 ``pclk`` registers (the
crossing unit and the ``presetn`` synchronizer) lie up to 166.3 um from a
``pclk`` spare flop, as on the standard block (run r38). This miss stays
listed in ``signoff/pending``. A1 is made from
the same two patch sets by the same ECO, each step proved, with its XOR
against the derivative's A0, and is signed off as ``tdmd_1k_a1`` (run r26).
