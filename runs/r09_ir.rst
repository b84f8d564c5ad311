r09: static IR drop, vectorless and at the workload
====================================================

The flow's placement stage reported a static drop of 2.07% on VDD and 1.52%
on VSS at 119 mW, while sign-off's ir check gives 0.045% and 0.040% at the
workload's 31.4 mW. The drop differs by a factor of 46 and the power by 3.8.
We rebuilt A0 with ``make gds`` (the DEF and SPEF of commits fb9c504 and
ee420a4 are byte for byte the same), ran ``signoff run signoff/tdmd.toml
--only power,ir --out build/signoff/ir_only`` on it, and ran ``flow/ir.tcl``
(``make ir``) in the router, changing one setting at a time from what
placement did to what sign-off does.

Cause
-----

Where the block is fed and which database is solved do not change the worst
drop. The solver feeds a net at its TopMetal1 pins whatever
``-source_type`` says (in a session on the placed database without wire
parasitics, STRAPS, FULL and BUMPS all gave 2.05%), and sign-off feeds the
same pins. Feeding along the whole of every pin, as sign-off does, lowered
the average drop from 0.596 to 0.457 mV but left the worst at 22.33 mV, and
the routed database with extracted wires and clock trees gave 22.40 mV
(runs b to d).

Four things make up the factor. The place-stage figure was at the slow
corner, 1.08 V, which gives a factor of 1.19 in percent (run e). The flow's
wire values (``set_layer_rc`` in the platform's ``setRC.tcl``) are written into
the technology that the database carries. Metal1 is at 1.367 ohm per square
there, against the kit's 0.135, and every via at a tenth of the kit's value
(Via1 2 ohm against 20, TopVia1 0.4 against 4). With the kit's values the
drop falls by 2.2 (run f). The largest share, 13.7, is the activity. The
timer's default puts 0.1 toggles per period on the inputs and carries it
through the logic. In the derotators' XNOR chains it adds up far past what a
net can do without glitches. In a session on the routed database at that
default, the cell outputs outside the clock trees had a mean of 2.07
transitions per ``clk_dmd`` period (median 0.97, 45% above 1, at most 74.8).
Over the same kind of outputs the workload has a mean of 0.187 (median
0.108, 1.0% above 0.5, at most 0.94), read from ``activity/activity.tcl`` of
the sign-off run. So the power is 146 mW where the workload takes 31.4 mW
(4.7 times), and it piles up in the derotators. Every worst pin of runs b to
f lies among the derotator registers, near (760, 205) or (620, 590) um,
where the cells above 10 toggles per period cluster. The ratio of worst to
average drop is 12.3 in run f and 4.8 at the workload (run g), which
accounts for most of the rest of the 13.7. The last factor, 1.27, is the
solver. Given sign-off's own instance powers, the router's solver gives
0.689 mV where sign-off gives 0.542 mV (run g against h). Its network
joins the cells to the rails at fewer nodes (45,577 resistors on VDD
against 161,856).

The SRAMs are not the cause. At the default activity they take 2.7 mW (run
f). At 0.5 toggles per period they take 24.0 mW, and the voltage maps of
run i put their supply pins at most 0.43 mV down on VDD and 0.10 mV up on
VSS, under half the block's worst.

The place-stage report (run a, VDD) and sign-off's ir items (run h)::

    Worstcase IR drop: 2.23e-02 V
    Percentage drop  : 2.07 %

    drop/VDD  0.045167 % (at most 3), 0.542 mV at _34662_ (13.81, 649.828)
    drop/VSS  0.040083 % (at most 3), 0.481 mV at u_datapath1.u_diversity.sum_q[8]$_DFF_P_ (1403.1, 117.482)

Vectorless figure
-----------------

``make ir`` puts 0.5 toggles per ``clk_dmd`` period (8.51 ns), with a duty of
0.5, on every net and runs the clocks at their own rates. That is random data
on every bit in every cycle, 2.7 times the workload's mean, and more than
all but 1.0% of its cell outputs toggle. The block is solved at the typical
corner, with the kit's resistances and the supply held along every
TopMetal1 pin, as sign-off does. Run i::

    activity     0.50 per clk_dmd period (8.51 ns), duty 0.50, on every net; clocks at their own rates
    power, computed at that activity: 79.23 mW
      by kind   internal 56.76, switching 22.46, leakage 0.007 mW
      by group  sequential 25.95, combinational 21.66, clock 7.63, macro 23.99, pad 0.00 mW
      current   66.03 mA on each rail
    rail  worst_mv worst_pct  average_mv  max_wire_ma  worst pin: instance (cell), layer, x y um
    VDD      1.012    0.084       0.286        0.138  clkbuf_10_31__f_clk_dmd (sg13g2_buf_8), Metal1, 975.3170 385.1070
    VSS      1.191    0.099       0.251        0.053  _39838_ (sg13g2_inv_1), Metal1, 296.5300 321.5470

The worst pins are on Metal1 rails beside large clock buffers, which toggle
twice a period. The VSS one is next to the root buffer of a gated clock
(``clkbuf_0__00342_``). Even at 1.0 toggles per period the block stays at
0.15%. The block's share is therefore 0.1%, and the chip may use 2.9% of the
specification's 3% (the hand-off views document, section Power, gives
the figures for the chip).

Strap pitch
-----------

A copy of the tree at fb9c504 with ``stripe_pitch`` at 75.6 um was built to
placement and solved beside this one's placement (runs l and m). The drop nearly
doubles, to 0.16% and 0.19%, which still leaves the chip most of the limit.
The figure of 2.8% in the settings' comment came from no run we have, and
the flow's old method gave 7.90% on the copy (run n). The pitch stays at
50.4 um.

Runs
----

Every run but a and h is ``make ir IR_DIR=build/r09/RUN`` with the settings
given, on the routed database unless the placed one is named (``IR_DB``,
with ``IR_SPEF=estimate``). "Flow's" resistances are the database's,
"kit" the technology LEF's. "Default" is the timer's propagated activity
(``IR_ACTIVITY=propagated``), and "workload" is sign-off's
``power/instances.tsv`` (``IR_INSTANCE_POWER``). Feeding is along every
pin (``tiled``) or by the solver's own use of the pins (``pins``).

=== ============== ====== ========== ====== ====== ======= ====== ======= ======
run database       corner activity   res.   feed   power   VDD    VDD     VSS
                                                   (mW)    (mV)   (%)     (%)
=== ============== ====== ========== ====== ====== ======= ====== ======= ======
a   placed         slow   default    flow's pins   119     22.3   2.07    1.52
b   placed         slow   default    flow's pins   119.02  22.33  2.068   1.519
c   placed         slow   default    flow's tiled  119.02  22.33  2.068   1.519
d   routed         slow   default    flow's tiled  123.03  22.40  2.074   1.309
e   routed         typ    default    flow's tiled  146.36  20.93  1.744   1.167
f   routed         typ    default    kit    tiled  146.36  9.422  0.785   0.704
g   routed         typ    workload   kit    tiled  31.44   0.689  0.057   0.052
g2  routed         typ    workload   flow's tiled  31.44   1.540  0.128   0.123
h   sign-off       typ    workload   kit    pins   31.44   0.542  0.045   0.040
i   routed         typ    0.5        kit    tiled  79.23   1.012  0.084   0.099
j   routed         typ    0.2        kit    tiled  49.92   0.756  0.063   0.083
k   routed         typ    1.0        kit    tiled  127.91  1.820  0.152   0.126
s   routed         slow   0.5        kit    tiled  62.16   0.876  0.081   0.096
l   placed         typ    0.5        kit    tiled  71.83   1.070  0.089   0.085
m   placed, 75.6   typ    0.5        kit    tiled  71.85   1.884  0.157   0.188
n   placed, 75.6   slow   default    flow's pins   118.39  85.31  7.899   3.565
a1  A1, routed     typ    0.5        kit    tiled  79.31   1.012  0.084   0.099
=== ============== ====== ========== ====== ====== ======= ====== ======= ======

Run a is ``build/place/ir.rpt`` of the flow at fb9c504, whose placement
stage solved the grid itself, and h is the sign-off run above. The placed
runs have estimated wires and ideal clocks, as placement had. Run a1 is A1
from ``make a1`` on this build (``IR_DB=build/a1/tdmd.odb``), whose spare
gates change the drop by less than a microvolt.

Not checked: current density (the maximum wire currents are in the reports,
against no limit), the fast corner, and glitch power, which neither the
stated activity nor the workload counts.
