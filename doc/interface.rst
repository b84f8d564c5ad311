==============
tdmd interface
==============

This document gives what is seen at the ports and registers of ``tdmd``. The
function behind them is in *tdmd: TDM demodulator specification*.

It holds for the standard block with eight 512x32 SRAMs in its steppings
A0, A1, A2 and B0, and for the derivative with four 1024x32 SRAMs in A0, A1
and A2. The ports, their widths and timing, the ID word, the APB timing and
the outcomes where requests meet are the same in all of them, and the locked
testbench passes unchanged on each A0 and on B0 with CONTROL at its reset
value. They differ as follows:

============================== ============================== ==============================
item                           A steppings, both designs      B0
============================== ============================== ==============================
CONTROL at 0x02C               unmapped, ``pslverr``          present
erasure gate, lock-loss flags, A0 none, A1 the first two,     each behind its CONTROL bit,
overlay gate                   A2 all three, always on        off after reset
============================== ============================== ==============================

The derivative is offered with ``clk_dmd`` at 8.51 ns alone.

Ports
=====

=============================== === ===== ========= =========================================
port                            dir width clock     description
=============================== === ===== ========= =========================================
``clk_dmd``                     in  1               datapath clock, 8.51 ns
``rst_dmd_n``                   in  1     async     reset of the ``clk_dmd`` domain, low active
``pclk``                        in  1               APB clock, 20 ns, asynchronous to clk_dmd
``presetn``                     in  1     async     reset of the ``pclk`` domain, low active
``psel``                        in  1     pclk      APB select
``penable``                     in  1     pclk      APB enable
``pwrite``                      in  1     pclk      APB write
``paddr``                       in  12    pclk      APB byte address, bits 1:0 ignored
``pwdata``                      in  32    pclk      APB write data
``prdata``                      out 32    pclk      APB read data, 0 outside a read's last cycle
``pready``                      out 1     pclk      APB ready
``pslverr``                     out 1     pclk      APB error, with ``pready``
``symK_valid``                  in  1     clk_dmd   symbol valid, datapath K (0 or 1)
``symK_ready``                  out 1     clk_dmd   symbol ready, see note
``symK_i``                      in  10    clk_dmd   in-phase sample
``symK_q``                      in  10    clk_dmd   quadrature sample
``symK_slot``                   in  2     clk_dmd   carrier slot
``symK_frame``                  in  1     clk_dmd   first symbol of a frame
``softK_valid``                 out 1     clk_dmd   lane word valid, see note
``softK_ready``                 in  1     clk_dmd   FEC decoder ready
``softK_slot``                  out 2     clk_dmd   carrier slot
``softK_frame``                 out 1     clk_dmd   first symbol of a frame
``softK_base0``                 out 5     clk_dmd   LLR of the in-phase base bit
``softK_base1``                 out 5     clk_dmd   LLR of the quadrature base bit
``softK_overlay``               out 5     clk_dmd   LLR of the overlay bit
``softK_overlay_valid``         out 1     clk_dmd   the word carries an overlay LLR
``softK_combined``              out 1     clk_dmd   the overlay LLR is the sum of both satellites
``scan_en``                     in  1               scan shift enable
``scan_mode``                   in  1               test mode
``scan_in``                     in  8               scan chain inputs
``scan_out``                    out 8               scan chain outputs
=============================== === ===== ========= =========================================

``symK_ready`` and ``softK_valid`` each come from a register gated by the
second stage of the ``clk_dmd`` reset synchronizer, so that they close one edge
before the domain enters reset. Symbol and soft-bit ports follow the
valid/ready rule: a transfer happens on a
rising edge of ``clk_dmd`` where valid and ready are both high. A source holds
its word and valid until the transfer. Samples and LLRs are two's complement.
The LLR fields are in the range -15 to +15, and a positive LLR stands for
bit 0.

A soft-bit word that has ``softK_valid`` high stays until it is taken, except
that ``rst_dmd_n`` removes it.

In B0 the same holds while CONTROL.overlay_en is set in the ``clk_dmd``
copy, and A1's erasure gate acts while CONTROL.erase_en is set there. With
CONTROL at 0, B0's ports and registers behave as A0's.

In A2 an overlay LLR is 0 when its symbol's carrier was unlocked, that is
when the carrier's lock bit, as its previous symbol left it, was 0. This
holds for the first symbol of every carrier after a reset. An early copy is
then stored as 0, so a word with ``softK_combined`` set carries only the late
copy's LLR in ``softK_overlay``. A late copy of an unlocked carrier adds 0 to
its partner, and goes out as ``softK_overlay`` = 0 when it is sent alone.
Nothing else changes: ``softK_base0``, ``softK_base1``,
``softK_overlay_valid``, ``softK_combined``, the order and timing of the
words and the registers are as in A1.

Registers
=========

Every register is 32 bits wide. Unlisted bits read 0 and ignore writes. An
access to an unlisted address completes with ``pslverr`` high and reads 0, and
so does a write to a read-only register. W is ``DEROT_WIDTH``.

======= ========= ====== ===================================================
address name      access description
======= ========= ====== ===================================================
0x000   ID        RO     block identity
0x004   EARLY     RW     early satellite of each ensemble
0x008   LOOP0     RW     loop gains, datapath 0
0x00C   LOOP1     RW     loop gains, datapath 1
0x010   DEMAP     RW     demapper gains
0x014   OFFSET    RW     overlay offset gain
0x018   LOCK      RW     lock thresholds
0x020   STATUS    RO     live status
0x024   STICKY    RW1C   sticky status
0x02C   CONTROL   RW     enables of the late changes, B0 alone
0x100   CARRIER   RO     loop state of carrier c at 0x100 + 16c, c = 0 to 7
======= ========= ====== ===================================================

ID (0x000)
    [31:16] 0x7464, [15:8] 0x01 (revision), [7:0] W.

EARLY (0x004), reset 0
    [3:0] early_b: bit e is 1 when satellite B of ensemble e is early.

LOOP0 (0x008), LOOP1 (0x00C), reset 0x0000_0C06
    [4:0] kp_shift, [12:8] ki_shift. A shift of 24 or more turns its term off.

DEMAP (0x010), reset 0x0000_4040
    [7:0] base_gain, [15:8] overlay_gain (unsigned).

OFFSET (0x014), reset 0x0000_006A
    [7:0] offset_gain, 256 times the tangent of the overlay offset.

LOCK (0x018), reset 0x0180_0100
    [15:0] lock_on, [31:16] lock_off (unsigned).

STATUS (0x020), read-only, no reset value of its own
    =========== ===== =====================================================
    field       bits  meaning
    =========== ===== =====================================================
    dmd_reset   0     the ``clk_dmd`` domain is in reset
    cfg_busy    1     a configuration transfer is under way
    lock0       4     overlay lock summary of datapath 0
    (free)      5     reads 0
    lock1       6     overlay lock summary of datapath 1
    (free)      7     reads 0
    aligned     11:8  ensemble e is aligned
    =========== ===== =====================================================

    In A1, bits 5 and 7 are the lock-loss flags ``lost0`` and ``lost1``
    (reset 0 by ``presetn``), and STATUS can be written: a 1 in bit 5 or 7
    clears that flag, the other bits are ignored, and the write completes
    at once without ``pslverr``, also while a configuration transfer is
    under way. A flag is set in the ``pclk`` cycle after the lock
    summary that STATUS shows falls from 1 to 0.

STICKY (0x024), reset 0 (in the ``clk_dmd`` domain), write 1 to clear
    =========== ===== =====================================================
    field       bits  set when
    =========== ===== =====================================================
    align_drop  3:0   ensemble e drops alignment
    no_record   7:4   a late frame start of ensemble e finds no record
    slot_error  9:8   datapath k drops a symbol out of rotation
    =========== ===== =====================================================

CONTROL (0x02C), B0 alone, reset 0 in bits 2:0
    =========== ====== ====== ================================================
    field       bits   access meaning
    =========== ====== ====== ================================================
    erase_en    0      RW     erasure gate on the loop's error bus
    lost_en     1      RW     lock-loss flags, STATUS bits 5 and 7
    overlay_en  2      RW     unlocked-overlay gate
    erase_on    8      RO     ``erase_en`` as the ``clk_dmd`` copy holds it
    lost_on     9      RO     ``lost_en``
    overlay_on  10     RO     ``overlay_en`` as the ``clk_dmd`` copy holds it
    stepping    31:24  RO     0xB0 in B0
    =========== ====== ====== ================================================

    A write of CONTROL is a configuration write. It waits while a
    configuration transfer is under way, and bits 0 and 2 reach the
    ``clk_dmd`` copies by a transfer whose mask holds CONTROL alone. Bit 1
    acts from the write's last ``pclk`` cycle. ``erase_on`` and
    ``overlay_on`` follow the copies through a two-stage synchronizer, so they
    change a few ``pclk`` cycles after the copy does. They fall two ``pclk``
    cycles after a reset of ``clk_dmd`` reaches the copies, as
    STATUS.dmd_reset rises, and read 0 until the reload has ended.
    ``presetn`` alone clears bits 2:0 and leaves the copies as they were. It
    also resets the synchronizer, so a read that completes within two
    ``pclk`` cycles of the port opening after ``presetn`` may give 0 in
    ``erase_on`` and ``overlay_on``, and later reads show the copies again. On A0, A1, A2 and the derivative,
    0x02C is unmapped and answers with ``pslverr``.

    While ``lost_en`` is 0, STATUS bits 5 and 7 read 0 and a write of STATUS
    answers with ``pslverr``, as in A0. While it is 1, they are the lock-loss
    flags of A1 and STATUS can be written as in A1. The flags are cleared
    while ``lost_en`` is 0, so they start at 0 when it is set.

CARRIER c (0x100 + 16c), read-only, by snapshot
    ======== ========================== ======================================
    offset   content                    notes
    ======== ========================== ======================================
    +0x0     [23:0] phase P             unsigned
    +0x4     [23:0] frequency F         two's complement, bit 23 is the sign
    +0x8     [W+8:0] amplitude A        8 fraction bits
    +0xC     [W+5:0] noise N, [31] lock 4 fraction bits
    ======== ========================== ======================================

    Carrier c is slot c mod 4 of datapath c / 4. The value is the one after
    the carrier's last symbol that had left L3 when the snapshot was taken. The snapshot is taken after the read's setup cycle
    and before the read completes.

APB timing
----------

A read of ID, EARLY, LOOP, DEMAP, OFFSET, LOCK, STATUS or STICKY, and a write
when no configuration transfer is under way, complete without wait states. A
configuration or STICKY write while a transfer is under way waits until it
ends. Other writes complete at once. A CARRIER read waits for the snapshot,
which takes about three ``clk_dmd`` cycles and three ``pclk`` cycles.
``pready`` is low from the second ``pclk`` edge after ``presetn`` falls until
the third edge after it rises, where the domain leaves reset.

Where requests meet
===================

============================================= ===============================================
case                                          outcome
============================================= ===============================================
SRAM read and write on one SRAM in one cycle  read first, the write waits one cycle and
                                              updates the read word if the address matches
partner still in the packing register         taken from the packing register
partner's word written after it was read      the write updates the word in flight
configuration write while symbols flow        all copies change in one ``clk_dmd`` cycle;
                                              a symbol in flight may see old values at one
                                              stage and new at a later one
write of EARLY while a late symbol waits      the waiting symbol is processed alone
APB access while ``presetn`` is asserted      waits, ``pready`` is low
APB access in the first cycle after           completes normally, on reset values
``presetn``
write while ``rst_dmd_n`` is asserted         completes at once, updates the APB register,
                                              and reaches the datapaths by the reload at the
                                              end of the reset
CARRIER read while ``rst_dmd_n`` is asserted  completes at once with 0, STATUS.dmd_reset set
access in the first cycle after ``rst_dmd_n`` as during the reset until STATUS.dmd_reset
                                              clears, which takes up to four ``pclk`` cycles
symbol offered during ``rst_dmd_n`` or before ``symK_ready`` stays low until the configuration
the reload ends                               reload has ended
sticky bit set and cleared in one cycle       stays set
A1 lock-loss flag set and cleared in one      stays set
cycle
B0: CONTROL written while symbols flow        bits 0 and 2 act at the next symbol that
                                              reaches each gate's register; an early copy
                                              already stored keeps its LLR
B0: ``presetn`` alone with enables set        CONTROL[2:0] reads 0, bit 1 is off at once,
                                              the gates of bits 0 and 2 stay on until the
                                              next CONTROL write or reload; CONTROL[10:8]
                                              shows them
B0: CONTROL written during ``rst_dmd_n``      completes at once; bit 1 acts at once, bits
                                              0 and 2 reach the copies by the reload
symbol whose slot is out of rotation          accepted, dropped, ``slot_error`` set
============================================= ===============================================
