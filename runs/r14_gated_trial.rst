r14: the gated RTL through layout and power, and its clock tree
================================================================

Before the layout of release 1.1 was closed, the gated RTL went through the
whole flow and sign-off's power check on the locked workload, with a folder of
its own (``signoff run signoff/tdmd.toml --only power --out
build/signoff/power_route``). The RTL was that of commit 6853b50: every group
of run r13 behind its own gate, a hold multiplexer kept on the data of the
groups whose data moves every cycle, and the groups of more than 64 flops on
two gates. The tree took its buffers up to 300 um apart, as in release 1.0.

::

    PASS  power        4 of 4 items passed, 148 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=25.61

The power came out at 25.61 mW against 31.12 mW for release 1.0, under the
specification's 26.5 mW. ``make power-compare`` gives it by kind:

================================ ========= ========= ====== ====== ======
kind                             cells 1.0 cells 1.1 1.0    1.1    change
================================ ========= ========= ====== ====== ======
flip-flops                       3252      3251      14.557 9.287  -5.270
clock tree buffers and inverters 698       750       5.324  4.740  -0.584
clock gates                      33        157       0.126  0.413  +0.287
other logic                      64444     63999     8.047  8.106  +0.059
SRAMs                            8         8         3.064  3.064  -0.000
total                            68435     68165     31.118 25.610 -5.508
================================ ========= ========= ====== ====== ======

and by register group, with each group's flops and its share of the tree
and the gates (mW):

=============================== ===== ===== ============ ============= ==========
group                           flops gates flops 1.0 to with clock    gate opens
                                            1.1          1.0 to 1.1     (share)
=============================== ===== ===== ============ ============= ==========
lane entry fields               448   32    1.959, 0.204 2.768, 0.528  0.0550
lane overlay and combined       192   32    0.913, 0.059 1.253, 0.291  0.0275
packing nibbles                 128   32    0.511, 0.034 0.800, 0.251  0.0275
write index and record age      104   8     0.467, 0.147 0.683, 0.296  0.2387
record index                    52    4     0.231, 0.014 0.345, 0.049  0.0198
read index                      52    4     0.226, 0.074 0.342, 0.153  0.2387
waiting late symbol             22    2     0.119, 0.021 0.158, 0.042  0.1099
configuration stages            136   4     0.695, 0.025 0.966, 0.109  0.0189
transfer register (``pclk``)    97    2     0.207, 0.000 0.324, 0.030  0.0003
``clk_dmd`` copies              80    2     0.402, 0.009 0.561, 0.057  0.0189
APB words (``pclk``)            80    6     0.171, 0.003 0.268, 0.044  0.0026
=============================== ===== ===== ============ ============= ==========

Each gate opened on the share of cycles that run r13 counted for its load
condition on the 1.0 RTL, to five places, but for the gates that also open
while the reset is held, which add the reset's 256 cycles (0.019). The
groups above saved 5.7 mW with their clock. The tree from the port fell from
4.48 to 3.72 mW, since fewer of its leaves clock every cycle.

The clock trees
---------------

The latency check against release 1.0's figures failed on four of its
twelve items (``make clock-latency``, on the route stage's extraction):

::

    FAIL  clk_dmd slow mean arrival    1.569 ns against 1.248 ns, moved +0.321 ns, at most 0.1 ns
    FAIL  clk_dmd typ mean arrival     0.977 ns against 0.773 ns, moved +0.204 ns, at most 0.1 ns
    FAIL  clk_dmd fast mean arrival    0.648 ns against 0.511 ns, moved +0.137 ns, at most 0.1 ns
    FAIL  pclk slow mean arrival       0.976 ns against 0.844 ns, moved +0.132 ns, at most 0.1 ns

The tree builder balances every register against the branches below the
gates, and each gate adds its own delay and a level or two of buffers below
it, so the builder delayed every free register to match. The first tree of
the gated design, before the large groups were split, had three and four
levels below the transfer, copy, configuration and write-index gates and
grew from 9 to 12 levels (1.79 ns at the slow corner after the tree stage,
against 1.36 ns for 1.0). Splitting those groups took it to 11 levels and
1.70 ns. A tree with its buffers up to 500 um apart has fewer levels in its
trunk, and with the same placement it had 9 to 10 levels and 1.40 ns after
the tree stage. Routed, its mean arrival moved +0.025, +0.023 and +0.019 ns
on ``clk_dmd`` and -0.064, -0.044 and -0.044 ns on ``pclk`` at the slow,
typical and fast corners, and the check passed on all twelve items. Every
clock net drove eight loads at most, gate outputs included.

Buffer spacing of 400, 450 and 600 um on the same placement, and the tree
builder's own copies of clock gates, gave 1.46 to 1.80 ns after the tree
stage and brought the SRAM clock pins 0.65 to 0.75 ns ahead of their readers,
so none of them was taken. A tree that took its leaves below the gates from
a script of ours, with the builder given only the two root nets, was
deeper still (16 levels).

What the 500 um layout still missed
-----------------------------------

Sign-off of that layout (``--record``, stopped before DRC once the rest had
run) passed every check but one:

::

    FAIL  antenna      0 of 1 items passed, 74 s
        fail nets: 1 nets break an antenna rule: net5311 on Metal4 at u_sram4.u_macro/A_ADDR[8] (ratio 209.09, at most 200.00)

and the project's own target check failed on utilization:

::

    FAIL  utilization                          53.4% (463989 of 868297 um2 of rows, target 53.0%)

The routed cells had grown by 5,300 um2 over 1.0, 3,800 um2 of it in the 124
new gates and 2,300 um2 in the tree's larger buffers. The hold multiplexers
on the gated data were the place to win it back, because the gate itself
holds the value. Commit f44e1b6 replaced each with an AND of the data and
the load condition, which keeps the data pins still as well. The placed cells
fell from 448,500 to 440,400 um2, and the next layout is run r15.

The antenna fault is a long Metal4 wire that detailed routing made to an SRAM
address pin, where the repair on the global routes had found none. It did
not come back on the layout of run r15.

The 300 um layout is the one of the power figures above. It is not kept.
