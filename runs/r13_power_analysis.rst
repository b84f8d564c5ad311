r13: power of release 1.0 by kind, unit and register group
==========================================================

Release 1.0 draws 31.1 mW at the workload, and release 1.1 must come down to
26.5 mW at the same workload by gating register groups on their own load
conditions, so 4.6 mW has to go. This run breaks the 1.0 power down by kind
of cell, by unit and by register group, counts how often each group's load
condition is true on the workload, and estimates what gating each group will
save. Every figure below was measured on the 1.0 layout or counted on the
1.0 RTL, and every saving is an estimate from those figures, with its basis
given.

The layout is A0 of release 1.0 (commit 2eb2148), the layout of run r10
rebuilt by ``make gds`` in a clean checkout of that commit. Sign-off's power
and IR checks ran on it (``signoff run signoff/tdmd.toml --only power,ir``)
into ``build/signoff/power_ir`` and gave release 1.0's recorded figure to
the last digit, 31.1184 mW:

::

    PASS  power        4 of 4 items passed, 131 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=31.118

    total: 31.12 mW on the run test=workload, mode func, corner typ_1p20V_25C

The power check simulates the routed netlist on the bench's ``workload`` run
and annotates every pin with its transitions over the whole run, 116.1 us or
13,643 ``clk_dmd`` cycles and 5,804 ``pclk`` cycles, reset included (256
``clk_dmd`` cycles). The workload sends 12,000 symbols on each port, makes
three APB writes of EARLY, which reach ``clk_dmd`` in two transfers (the
reload after the reset, which carries every word, and one write), and 40
CARRIER reads.

How it was measured
-------------------

``scripts/power_rates.py`` builds the bench with the 1.0 RTL as
``tb/run.sh`` does, adds ``scripts/power_rates_monitor.sv``, which binds
counters into the output stage, the diversity buffer, the crossing, the APB
registers and the units with clock gates, and runs the workload. Neither the
bench nor the RTL is touched. The counts are in ``runs/r13_rates.tsv``. The
RTL run saw 13,644 rising edges of ``clk_dmd`` over the same time. In the
netlist run each clock gate of the RTL opens on a share of the cycles that
matches its counted enable within 0.00003, so the counts stand for the
netlist run.

``scripts/power_groups.py`` reads sign-off's instance powers, its pin
activity and the routed netlist, and prints every table below. With the 1.0
checkout in ``REL10``, the two steps are::

    scripts/power_rates.py --source REL10 --work build/power_rates
    scripts/power_groups.py REL10/build/signoff/power_ir REL10/build/final/tdmd.v runs/r13_rates.tsv

Flip-flops, clock gates and SRAMs are known by their cells, and the clock
tree is every buffer and inverter reached from ``clk_dmd`` and ``pclk``
through buffers and gates. The kinds add up to sign-off's own figures to the
microwatt (sequential, clock, combinational and macro power), which the
script checks.

================================ ===== ======== ========= ======= ====== =========
kind                             cells internal switching leakage total  share (%)
================================ ===== ======== ========= ======= ====== =========
flip-flops                       3252  13.805   0.749     0.002   14.557 46.8
clock tree buffers and inverters 698   2.459    2.865     0.000   5.324  17.1
clock gates                      33    0.115    0.011     0.000   0.126  0.4
other logic                      64444 2.464    5.579     0.003   8.047  25.9
SRAMs                            8     3.061    0.001     0.002   3.064  9.8
total                            68435 21.905   9.206     0.007   31.118 100.0
================================ ===== ======== ========= ======= ====== =========

Registers, RTL clock gates and SRAMs carry their hierarchy in their instance
names (``u_datapath0.u_output.entry_q[3][5]$_DFFE_PP_``). The other cells
have flat names (``_12345_``, ``clkbuf_leaf_...``), so each is shared among
the units whose registers, gates or macros its output reaches, evenly over
its sink pins. A cell that reaches only ports follows the units of its
drivers. ``u_datapath0`` alone is that datapath's configuration stage and
clear pulses.

======================== ========== ===== ===== ===== ===== ===== =========
unit                     flip-flops tree  gates other SRAMs total share (%)
======================== ========== ===== ===== ===== ===== ===== =========
u_sram0 to u_sram7       0.000      0.068 0.000 0.023 3.064 3.155 10.1
u_datapath1.u_output     1.904      0.675 0.000 0.334 0.000 2.913 9.4
u_datapath1.u_derotator  0.663      0.161 0.000 1.982 0.000 2.806 9.0
u_datapath0.u_derotator  0.661      0.199 0.000 1.888 0.000 2.748 8.8
u_datapath1.u_diversity  1.738      0.702 0.000 0.276 0.000 2.715 8.7
u_datapath0.u_output     1.800      0.643 0.000 0.264 0.000 2.708 8.7
u_datapath0.u_diversity  1.652      0.746 0.000 0.254 0.000 2.651 8.5
u_datapath1.u_estimator  0.643      0.223 0.035 0.523 0.000 1.424 4.6
u_datapath0.u_estimator  0.640      0.227 0.035 0.497 0.000 1.399 4.5
u_cdc                    0.884      0.443 0.011 0.007 0.000 1.346 4.3
u_datapath0.u_nco        0.580      0.135 0.018 0.480 0.000 1.213 3.9
u_datapath1.u_nco        0.562      0.123 0.018 0.460 0.000 1.164 3.7
u_datapath1.u_strip_loop 0.402      0.097 0.000 0.228 0.000 0.727 2.3
u_datapath0.u_strip_loop 0.389      0.093 0.000 0.239 0.000 0.721 2.3
u_datapath1.u_demapper   0.237      0.066 0.000 0.255 0.000 0.558 1.8
u_datapath0.u_demapper   0.219      0.056 0.000 0.257 0.000 0.532 1.7
u_datapath0              0.372      0.149 0.000 0.000 0.000 0.522 1.7
u_datapath1              0.378      0.132 0.000 0.000 0.000 0.510 1.6
spare cells              0.232      0.115 0.000 0.000 0.000 0.347 1.1
u_datapath1.u_input      0.208      0.081 0.005 0.046 0.000 0.339 1.1
u_datapath0.u_input      0.200      0.084 0.005 0.034 0.000 0.324 1.0
u_regs                   0.171      0.095 0.000 0.000 0.000 0.267 0.9
u_rst_dmd_sync           0.015      0.006 0.000 0.000 0.000 0.021 0.1
u_rst_apb_sync           0.007      0.004 0.000 0.000 0.000 0.010 0.0
not attributed           0.000      0.000 0.000 0.000 0.000 0.000 0.0
======================== ========== ===== ===== ===== ===== ===== =========

Clock pin power of a flip-flop
------------------------------

Sign-off gives each flip-flop one internal figure. We split it by a least
squares fit over all 3,252 flip-flops of their internal power against the
transitions on each pin. The clock pin power of a flip-flop is then its own
internal power less the fitted share of its D, Q and scan pins. The reset
pin's term only takes up the small offset of the flip-flops with a reset.

===== ==== ==== === ==== ======= ===== ========
flops CLK  D    Q   SCD  RESET_B R2    rms (uW)
===== ==== ==== === ==== ======= ===== ========
3252  18.1 30.9 5.5 21.7 32617.1 0.945 0.39
===== ==== ==== === ==== ======= ===== ========

The 2,089 flip-flops on the ungated ``clk_dmd`` tree draw 4.33 uW each on
their clock pins on average, those of the datapaths' configuration stages,
whose data never moves, 5.0 uW, and those on ``pclk`` 2.14 uW. Sign-off's
analysis thus counts about twice the 2.5 uW that the cell's own tables give
for one rising and one falling clock edge at 117.5 MHz, which is the
estimate that the design review's finding P4 started from.

The RTL's own gates check the model. Behind the gates of the NCO and the
estimator, the clock pin power over the gate's rate comes to 5.2 to 5.4 uW,
a fifth above the open flip-flops, and 4.4 uW behind the input port's gate,
which is open on 88% of the cycles. We take the fifth to be the cost of
loading new data on most of the edges that reach a gated flip-flop. At the
planned rates, mostly below 0.06, the error this leaves in
a saving is under 2%, and about 6% for the groups at 0.22.

===================== ===== ====== ============== ================== ==========
flip-flops behind     flops rate   clock pin (uW) over the rate (uW) D pin (uW)
===================== ===== ====== ============== ================== ==========
u_nco.g_context       384   0.2386 1.28           5.37               1.49
u_estimator.g_update  352   0.2386 1.28           5.34               1.14
u_estimator.g_offset  120   0.2386 1.24           5.21               0.97
u_input port register 46    0.8795 3.87           4.40               1.81
===================== ===== ====== ============== ================== ==========

The last column shows what the gates leave behind: the data pins of the
NCO's contexts follow the loop's next value on every cycle, gated or not,
and cost 1.5 uW a flip-flop, more than their gated clock pins.

A clock gate costs its own internal and leakage power, measured on the 33
gates of release 1.0. Their output nets belong to the gated clock and are
counted there.

======= ===== ==== ===== ====
clock   gates mean least most
======= ===== ==== ===== ====
clk_dmd 32    3.57 1.77  4.10
pclk    1     0.81 0.81  0.81
======= ===== ==== ===== ====

Register groups
---------------

In release 1.0, 1,379 flip-flops hold their value through an enable. The
groups of the plan take all but 17 of them (the write pointers, the input
stages' expected slot, and the request, snapshot request and reload bits of
the crossing), and add the configuration stages, which load on every cycle.
Each row covers both datapaths where a unit is in each. The plan's load
conditions were checked against the RTL and hold as written.
``read_index_q`` loads on ``realign`` or ``combined`` alone, which is less
than ``late_go`` (2,991 against 3,000 cycles in ensemble 0 of datapath 0),
and each copy group of the crossing loads on ``take`` with its own mask bit.

The rate is the share of cycles of the group's clock in which its condition
is true, averaged over the group's flip-flops. ``tree`` is the group's share
of the whole clock tree, with every tree cell's power spread evenly over the
clock pins below it. Under ``synthesis``, ``gated`` means behind a gate that
synthesis inferred, ``refused`` an enable that synthesis turned down, and
``no enable`` a group whose enable synthesis did not take up.

=============================== ===== ===== ========= ======== ========= ======== ===== =================== ======= =========
group                           flops total each (uW) internal switching pin (uW) tree  condition           rate    synthesis
=============================== ===== ===== ========= ======== ========= ======== ===== =================== ======= =========
u_output entry fields           448   1.959 4.37      1.947    0.011     4.13     0.809 reserve             0.05497 no enable
u_output overlay and combined   192   0.913 4.76      0.911    0.002     4.57     0.339 finish              0.02748 refused
u_output complete               32    0.158 4.95      0.156    0.002     4.42     0.059 reserve or finish   0.08245 no enable
u_diversity packing             128   0.511 3.99      0.506    0.004     3.81     0.290 early_go, nibble    0.02748 refused
u_diversity write index and age 104   0.467 4.49      0.460    0.007     4.12     0.216 early_go            0.21988 refused
u_diversity record index        52    0.231 4.45      0.231    0.000     4.27     0.113 early_go and frame  0.00099 no enable
u_diversity read index          52    0.226 4.34      0.219    0.007     3.95     0.117 realign or combined 0.21881 no enable
u_diversity waiting symbol      22    0.119 5.39      0.117    0.001     4.60     0.040 wait_enter          0.10994 refused
u_datapath configuration stage  136   0.695 5.11      0.695    0.000     5.01     0.271 take, registered    0.00015 no enable
u_cdc transfer register         97    0.207 2.14      0.207    0.000     2.14     0.117 transfer_start      0.00035 no enable
u_cdc configuration copies      80    0.402 5.02      0.402    0.000     5.02     0.159 take and mask bit   0.00008 no enable
u_cdc snapshot select           5     0.000 0.03      0.000    0.000     0.02     0.003 snapshot_take       0.00293 gated
u_cdc holding register          25    0.004 0.18      0.004    0.000     0.05     0.016 snapshot_capture    0.00293 gated
u_cdc snapshot address (pclk)   5     0.000 0.09      0.000    0.000     0.08     0.004 snapshot_start      0.00689 gated
u_regs configuration (pclk)     80    0.171 2.14      0.171    0.000     2.14     0.097 write of the word   0.00003 no enable
u_output soft word              40    0.461 11.52     0.290    0.170     4.35     0.075 soft_ready          0.99993 no enable
u_diversity SRAM read data      128   0.504 3.93      0.501    0.002     3.81     0.286 data_valid_q        0.43975 no enable
=============================== ===== ===== ========= ======== ========= ======== ===== =================== ======= =========

The waiting symbol's rate is 0.22 in datapath 0 and 0 in datapath 1, whose
late symbols never come in the lower slot on this workload. Synthesis gated
the snapshot select, the holding register and the ``pclk`` snapshot address
(35 bits behind 7 gates), and those flip-flops already draw almost nothing.

Synthesis reports 446 bits whose enable it refused as late or untimed, and
no gate for the rest. We ran synthesis again with the same script, once
with each group left out of gating (``tools/gating_probe.sh``): the refused
count fell by exactly the bits of the overlay and combined fields, the
packing register, the write index, the record age and the waiting symbol
(160, 32, 128, 52, 52 and 22 bits, 446 together). It did not move for the
entry fields, the complete bits, the record and read indexes, the transfer
register and the APB registers, whose enables synthesis did not take at
all. All six refused enables are decoded from ``dm_valid`` or
``done_valid``, which have an asynchronous clear. In a trial copy of the RTL
with ``done_valid`` cleared synchronously, synthesis gated the 80 overlay
bits of datapath 0 with 16 gates. Inferred gating would therefore not come
by itself, and the plan's explicit gates are needed. The probe's lines are
kept with the tools' log excerpts.

Expected saving
---------------

Each group is gated by its load condition with gates of at most eight
flip-flops, the limit that the clock nets keep (the design review, finding
P3). For each gate the saving is:

* the clock pin power of its flip-flops times one less the rate, measured;
* less the gate's own cost, 3.57 uW on ``clk_dmd`` and 0.81 uW on ``pclk``,
  measured;
* plus the leaf nets: each leaf buffer's switching power spread over its
  sinks, the share of the gated flip-flops times one less the rate,
  estimated, because their pins and wires move behind the gate, which
  switches at the rate.

That is the ``saving`` column. Two more columns give what the way the gated
register is written decides, and what the tree builder may add:

* ``data pins``: once the enable multiplexer is gone, a gated flip-flop's D
  pin follows its data bus on every cycle, at 30.9 fJ a transition. The
  column takes the bus's transitions from the registers that drive it
  (the demapper's outputs for the entry fields, ``done_overlay`` for the
  overlay fields), less what the D pins move today. It is lost unless the
  gated block keeps its ``if`` on the load condition, so that the
  multiplexer holds the D pins still. ``no hold`` is the saving less this
  column.
* ``buffers``: the leaf buffers' internal power, spread and scaled the
  same way, if the tree builder drops leaf buffers in proportion to the
  sinks that move behind gates. This is an upper bound.

======================================== ===== ========== ========= ========= ====== ========= ======= =======
group                                    gates clock pins gate cost leaf nets saving data pins no hold buffers
======================================== ===== ========== ========= ========= ====== ========= ======= =======
u_output entry fields                    64    1.749      0.228     0.304     1.825  0.681     1.143   0.177
u_output overlay and combined            32    0.855      0.114     0.133     0.874  0.354     0.520   0.079
u_output complete                        32    0.130      0.114     0.022     0.037  0.000     0.037   0.014
u_diversity packing                      32    0.475      0.114     0.092     0.452  0.196     0.256   0.056
u_diversity write index and age          16    0.335      0.057     0.061     0.339  0.000     0.339   0.041
u_diversity record index                 8     0.222      0.029     0.040     0.234  0.006     0.227   0.027
u_diversity read index                   8     0.160      0.029     0.032     0.164  0.000     0.164   0.022
u_diversity waiting symbol               4     0.091      0.014     0.014     0.091  0.026     0.065   0.008
u_datapath configuration stage           18    0.682      0.064     0.100     0.717  0.000     0.717   0.065
u_cdc transfer register                  13    0.207      0.011     0.030     0.227  0.000     0.227   0.025
u_cdc configuration copies               12    0.401      0.043     0.062     0.420  0.000     0.420   0.039
u_regs configuration (pclk)              12    0.171      0.010     0.026     0.187  0.000     0.187   0.019
u_output soft word (not planned)         6     0.000      0.021     0.000     -0.021 0.000     -0.021  0.000
u_diversity SRAM read data (not planned) 16    0.273      0.057     0.052     0.268  0.000     0.268   0.030
planned groups                           251   5.478      0.827     0.915     5.567  1.264     4.302   0.569
======================================== ===== ========== ========= ========= ====== ========= ======= =======

The planned groups are expected to save 5.57 mW with their hold
multiplexers kept, 0.95 mW more than the 4.62 mW that the goal needs, and
4.30 mW without them, 0.32 mW short. The leaf buffers could add up to 0.57
mW. Most of it comes from the output stage's entry fields (1.83 mW) and
overlay fields (0.87 mW), the datapaths' configuration stages (0.72 mW),
the packing registers (0.45 mW) and the crossing's copies (0.42 mW). The
``complete_q`` bits need a gate each for 1 bit and return 0.037 mW for 32
gates, and gating the SRAM read data on ``data_valid_q``, which the plan
leaves out, would save 0.27 mW. ``soft_word_q`` loads on 99.99% of the
cycles, so a gate would only cost.

The goal is therefore in reach only if the gated registers keep their hold
multiplexers, or if the rebuilt tree gives back most of the leaf buffers'
power. Each gated block should keep its ``if`` on the load condition. The
output stage, whose data buses move on nearly every cycle, loses the most
without it (1.04 mW of the 1.26 mW).

=============================== ====================== ===========================
figure                          release 1.0 (measured) release 1.1 (expected)
=============================== ====================== ===========================
power at the workload           31.12 mW               25.55 mW with the hold
                                                       multiplexers, 26.82 mW
                                                       without
clock tree and gates            5.45 mW                the tree rebuilt, not known
clock gates                     33                     284
flip-flops behind a gate        937 of 3,252           2,360 of 3,252
=============================== ====================== ===========================

The clock tree has 698 buffers and inverters for 5.324 mW, 643 on
``clk_dmd`` (5.038 mW) and 55 on ``pclk`` (0.287 mW). Spread over the clock
pins below each cell, 2.627 mW of it falls on the 1,423 flip-flops of the
planned groups, and 170 of its cells drive nothing but those flip-flops
(1.106 mW). The spare cells take 0.35 mW, nearly all of it in the 46 spare
flip-flops, which stay clocked for a respin, and their share of the tree.

Not measured
------------

* The gated design itself: the tree that will be built behind the new gates,
  the timing of their enables and the power of the netlist that synthesis
  will make of the gated RTL. The savings above rest on the 1.0 layout alone.
* Glitch power, which sign-off's power check leaves out.
* The enable multiplexers' own power. They are mapped into other logic and
  cannot be told apart, so their removal is not counted as a saving.
* The D pin energy of a gated flip-flop, whose clock is low most of the
  time. The fit is over flip-flops that are mostly ungated, and the cell's
  tables give a D transition more energy while the clock is low, so the
  ``data pins`` column may be low by up to a third.
* Any workload but the bench's ``workload`` run, and any corner but the
  typical one.
