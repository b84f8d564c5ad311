r33: the derivative's A2 on Via1 to Metal4
==========================================

On the standard block A2 differs from A1 on Via1 to Metal4 alone. On the
derivative it also changed Via4 and Metal5 (run r29), two masks more. We
traced the difference to the spares that three scan-input ANDs took, and
the derivative's A2 now changes the same six layers as the standard one.

Cause
-----

The ECO keeps the wiring of the nets that it touches. When a pin moves to
another net, the router hands the wire that led to it over to the new net
and trims whatever that net does not need. On the derivative this reached
Metal5 at three scan inputs:

* ``strip_imag_q[2]`` of datapath 1 went up from Metal3 at x = 748.8 um and
  ran 120 um east on Metal5 to the scan input of ``dm_overlay[4]``. That
  input's AND, the nearest free MUX2 (``spare_gate_151``), stood north of the
  east end at (839, 130) um. The new net took over the pin's end of the
  branch and joined it with a new Via4 at x = 843.8 um. The 95 um of Metal5
  west of that point and the Via4 at 748.8 um were trimmed.
* The ANDs of the scan inputs of ``dm_overlay[3]`` in datapath 0
  (``spare_gate_96``) and ``dm_overlay[0]`` in datapath 1 (``spare_gate_320``)
  stood under the Metal5 runs of their scan nets, ``dm_overlay[2]`` and
  ``dm_overlay[3]``. The router joined them to those runs through new Via4
  cuts at (494.88, 467.88) and (994.08, 88.62) um. Run r29 did not list
  these two nets, because their Metal5 shapes stayed as they were.

This gave the 4 Via4 and 2 Metal5 differences of run r29's XOR against A1.

Fix
---

The derivative's settings name the spare for these three scan inputs
(``a2_scan_spares``), and the ECO takes the nearest AND2 or MUX2 for every
other one, as before. The standard block's settings name none.

============================ ==================== ==================== ==============
scan input                   spare in r29         spare now            position (um)
============================ ==================== ==================== ==============
datapath 0 ``dm_overlay[3]`` ``spare_gate_96``    ``spare_gate_56``    (634, 592)
datapath 1 ``dm_overlay[0]`` ``spare_gate_320``   ``spare_gate_740``   (932, 198)
datapath 1 ``dm_overlay[4]`` ``spare_gate_151``   ``spare_gate_290``   (634, 93)
============================ ==================== ==================== ==============

``spare_gate_290`` stands west of the branch of ``strip_imag_q[2]``, so the
new net joins the branch at its west end on Metal3. The new Via3 sits at
(748.80, 49.56) um instead of A1's at 52.08, and the new net takes over the
Metal5 run and both Via4 cuts. The other two spares are joined to their
scan nets below Metal4. The scan input of ``dm_overlay[4]`` in datapath 0
then takes the freed ``spare_gate_96``, a MUX2. The derivative's A2
therefore takes 12 MUX2 and 4 AND2, where it took 11 and 5, and still 26
spare gates and no flop.

These spares were tried against Via4 and Metal5, with every other choice
left to the ECO:

============================ ================================ ========================================
scan input                   spare                            Via4 and Metal5 against A1
============================ ================================ ========================================
datapath 0 ``dm_overlay[3]`` ``spare_gate_55``                one new Via4 on ``dm_overlay[2]``
datapath 0 ``dm_overlay[3]`` ``spare_gate_56``, ``_45``,      as in A1
                             ``_46``
datapath 1 ``dm_overlay[0]`` ``spare_gate_325``               one new Via4 on ``dm_overlay[3]``
datapath 1 ``dm_overlay[0]`` ``spare_gate_141``, ``_152``     the Metal5 run of ``dm_overlay[3]`` gone
datapath 1 ``dm_overlay[0]`` ``spare_gate_142``               185 Via4 cuts gone and 91 new
datapath 1 ``dm_overlay[0]`` ``spare_gate_745``               another net's Metal5 run gone
datapath 1 ``dm_overlay[0]`` ``spare_gate_740``, ``_736``     as in A1
============================ ================================ ========================================

Two other ways were tried or weighed and not taken. A layer range on the
26 new nets, from the router's own per-net command, kept their new wire on
Metal2 to Metal3, or on Metal2 to Metal4. The new net of ``dm_overlay[4]``
then laid all its own wire, and the router trimmed the whole branch, both
Via4 cuts and 120 um of Metal5. It did so with the nearest spares and with
the ones above, where it also joined ``dm_overlay[2]`` through a new Via4.
The same range on every touched net routed the nine that ran on Metal5
anew, and their Metal5 runs went. Leaving the branch on ``strip_imag_q[2]``
as a stub was not tried, because wire that leads to no pin is a dead end,
and the ECO stops on any wiring fault.

Results
-------

``make DESIGN=1k a2 a2-layers``, XOR of every layer against A1, as counts of
differences:

=================== ======== ========
layer               r29      now
=================== ======== ========
Metal2              3,568    2,547
Via1                186      174
Via2                712      856
Metal3              1,583    1,245
Via3                26       28
Metal4              36       29
Via4                4        0
Metal5              2        0
=================== ======== ========

::

    layers that differ from A1: Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing

The ECO routed 78 nets again, with no router, antenna or wiring fault. In
the flow's own extraction the worst setup slack stays +0.613 ns and hold
+0.066 ns. The new paths from the lock and ``error_slot`` registers to the
overlay registers have 5.164 and 4.915 ns of setup slack, where they had
4.986 and 4.943 ns. A0 and A1 of the derivative were built again with the
new settings, and their routed DEFs are byte for byte those of before.

Own checks of the derivative (``make DESIGN=1k a2-own-checks``):

::

    PASS: 0 layers or checks differ                  (XOR below Metal1 against A0)
    EQUIVALENCE PASS                                 (final A2 against the RTL with all three changes)
    EQUIVALENCE FAIL: the netlist differs from the RTL   (against A1's RTL, required)
    EQUIVALENCE FAIL: the netlist differs from the RTL   (the dm_slot copy against A2's RTL, required)
    PASS  26 spares taken, every one listed, no cell added, removed or changed
    PASS: 199 labels alike on 3 layers
    SCAN SHIFT PASS: 8 chains, 3 patterns each
    XCHECK PASS

The ECO fails with "spare spare_gate_515 is no free sg13g2_and2_1 or
sg13g2_mux2_1" on settings that name a spare which another scan input has
already taken.

The standard block's A2 was built before and after the change. Its DEF,
netlist, SPEF, spare list and timing reports are byte for byte the same, and
the XOR of the two GDS files finds no difference on any of its 35 layers
(the files differ only in their time stamps).

Sign-off
--------

``tdmd_1k_a2`` was signed off again from the patched copy of the tree, on
the layout above, in 15 minutes:

::

    SIGNOFF PASS tdmd_1k_a2: 30 passed; not applicable: lock, rebuilt, levels, faults

=========================== ============ ============
figure                      r29          now
=========================== ============ ============
setup, func slow (ns)       +0.63331     +0.63322
hold, func fast (ns)        +0.065763    +0.065763
power at the workload (mW)  25.324       25.325
wire length (um)            1,198,500    1,199,400
=========================== ============ ============

The longer scan-input nets add 900 um of wire and 0.001 mW. The worst path
is still the SRAM read (``u_sram1`` into ``read_word_q[1][16]`` of datapath
0). The new figures are in A2's records
(``eco/a2/signoff.csv``).

Not checked
-----------

The standard block's A2 was not signed off again, since its layout is
unchanged. Not run on the derivative's new A2: its hand-off package
(``make DESIGN=1k a2-handoff``), the bad-input targets, the A2 mutants, the
locked bench, ``a2-early``, the release run from a clean clone, and CI.
