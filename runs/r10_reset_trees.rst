r10: reset trees and the notch pins, A0 signed off again
========================================================

Sign-off's setup report of run r07 showed the reset of ``clk_dmd`` leaving
``u_rst_dmd_sync.s3`` through the scan bypass mux and then 16 buffers in
series, seven ``sg13g2_buf_2`` and nine ``sg13g2_buf_1`` at fanouts of 1 to 8,
before it reached its last register 5.14 ns after the synchronizer's output:

::

    2    8.9612    0.0855    0.3592    1.9124 ^ u_rst_dmd_sync.s3$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1   29.2555    0.1350    0.2614    2.1738 ^ _23292_/X (sg13g2_mux2_2)
    2   31.1913    0.1141    0.2289    2.4027 ^ load_slew5070/X (sg13g2_buf_2)
    ...
    8   50.6654    0.3272    0.4260    7.0499 ^ load_slew2821/X (sg13g2_buf_1)
                   0.3273    0.0039    7.0538 ^ u_datapath1.u_diversity.g_ensemble[1].address_q[0]$_DFF_PP0_/RESET_B
                                       2.2841   slack (MET)

Nothing had planned that chain. The first repair in placement buffers the
reset nets for fanout and slew wherever timing allows, and recovery had room
for it. The same run's notch pins ran from 618.6 to 800 um, so the last
twelve ``sym0_*`` pins faced ``u_sram3`` across the 11.6 um between the macro
and the notch edge, and their wires had to leave through that strip.

Placement now builds a tree for each reset from the bypass output of its
synchronizer (``flow/reset_tree.tcl``, described in the specification's
section Reset trees). The roots are found by walking up from every
register's reset pin through buffers, the repair's chains are taken out, and
the trees are sized and then kept from later repairs. The notch pins stand
at seven Metal3 tracks from the inner corner and end 7 um below the SRAM
group's halo.

Two runs before this one failed and were stopped. The first tree had the
repair resize its buffers down and put about 90 of its own into the trees, nine
deep at worst, so the trees now take their sizes from their own slew bound
and are dont_touch before the repair. The next named each tree's net like
its buffer, and sign-off's flattening of the final netlist stopped on the
name (``presetn_tree_1_0`` declared twice), with the extraction leaving the
265 tree nets without parasitics. A1's ECO of the same build then stopped on
the dont_touch of the APB leaf it hangs a spare flop's reset on
(``ODB-0373``). Each was mended before this run's figures were taken.

The run is ``make signoff SIGNOFF_FLAGS=--record`` in a working tree at
commit 2079f41, with the ECO's fix of commit 24a03b7 for A1 (run r11):

::

    PASS  slack        42 of 42 items passed, 139 s
    PASS  lvs          10 of 10 items passed, 674 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS tdmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    rst_dmd_n_tree_root/X (sg13g2_buf_16)   2.5298
    rst_dmd_n_tree_1_168/X (sg13g2_buf_1)   3.5894
    ...offset_q[12]$_DFF_PP0_/RESET_B       3.5933    5.5801 slack (MET)

    INFO  reset tree rst_dmd_n   insertion 1.306 to 1.541 ns (mean 1.417, spread 0.235) at 1476 loads, 5 to 5 buffers deep
    INFO  reset tree presetn     insertion 0.619 to 0.744 ns (mean 0.669, spread 0.126) at 122 loads, 3 to 3 buffers deep
    PASS  utilization            52.8% (458709 of 868297 um2 of rows, target 53.0%)
    PASS  clock skew clk_dmd     0.127 ns, at most 0.20

The own checks' reset figures are without derating, on the routed layout
extracted afresh. On ``rst_dmd_n`` one repair buffer stands between the
bypass output and the tree's root, so every load is five buffers deep.

=================================== ================ ================
figure                              r07              r10
=================================== ================ ================
rst_dmd_n, buffers in series        16               5
rst_dmd_n, synchronizer to last     5.14 ns          1.95 ns
load (sign-off, slow)
recovery slack, func slow           +2.284 ns        +5.580 ns
notch pins, y range                 618.6 to 800 um  611.5 to 758.7 um
congested gcells beside u_sram3     2                0
(x 860 to 880, y 740 to 820 um)
congested gcells, whole block       242              215
setup, func slow                    +0.867 ns        +0.813 ns
hold, func fast                     +0.069 ns        +0.078 ns
setup, shift slow                   +1.674 ns        +1.597 ns
A1 reserves                         +1.035 ns        +0.895 ns
rows used                           52.9%            52.8%
cell area                           459,274 um2      458,709 um2
clk_dmd skew, own check             0.114 ns         0.127 ns
power, workload                     31.4 mW          31.1 mW
static drop, workload (VDD)         0.045%           0.047%
=================================== ================ ================

The congested gcells are the global router's report of the routed design
(``build/route/congestion.rpt``), each a gcell where a layer's use passes
its capacity. Global routing overflowed nowhere in either run. The close
picture of the inner corner (``make corner-picture``) shows the symbol wires
leaving the notch edge below the SRAM group's halo.

.. image:: ../doc/images/tdmd_corner_r10.png
   :width: 480
   :alt: routed inner corner (run r10): notch upper right, u_sram3 upper left

The clock trees came out differently, as they do after any change to the
placement. The tree of ``clk_dmd`` took 580 buffers, where r07's took 590,
and sign-off's mean latency at the slow corner is 1.26 ns.

Not judged by this run: the inside of the SRAM macros in DRC and LVS, metal
density, and current density.
