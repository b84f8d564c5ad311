r24: the derivative's outline and its trial through placement
=============================================================

The derivative's RTL (commit cc50432) went through its first synthesis at
8.51 ns, and the floorplan derived the outline from it with the rule for one
row of SRAMs per datapath (``make DESIGN=1k floorplan``, ``outline.rpt``):

::

    synthesized cells, scan     406041 um2
    rows needed at 53%         858049 um2
    SRAMs with halos            608320 um2
    least outline            1745.8 x   820.5 um
    derived outline          1760.0 x  1110.9 um

The width stays at 1,760 um, since each quarter holds two 1024x32 SRAMs side
by side with their gap. The height of 1,110.9 um was fixed in the
derivative's settings as 1,111.3 um, which the floorplan snaps to two rows:
a bounding box of 1,759.68 x 1,111.32 um, 1,955,567 um2, against the
specification's limit of 2,010,000 um2 and the plan's estimate of about
1.98 mm2. The notch is 879.84 x 555.66 um.

The trial then ran through placement, before the clock trees
(``make DESIGN=1k trial``), and on to routing with the flow as it stood:

============================== ============ =============
figure                         placement    routed
============================== ============ =============
rows used                      50.6%        52.5%
free rows                      851,696 um2  851,696 um2
cell area                      430,936 um2  447,480 um2
worst setup slack, 8.51 ns     +0.288 ns    +0.613 ns
                               (SRAM read,  (the flow's
                               ideal clock) extraction)
============================== ============ =============

At placement the only path group within 0.5 ns of its bound is the SRAM
read (128 endpoints, +0.288 to +0.29 ns), before its early clock exists;
every other group, the A1 reserves included, has more than 0.5 ns. The
clock tree then gave both SRAM groups their buffers from taps 0.445 and
0.446 ns ahead of the registers' mean arrival at the slow corner.

Congestion after a global route of the placement, as the routing map of the
viewer gives it for each routing cell (the map caps it at 100%):

::

    whole die     37576 cells, mean  82.7%, 90th percentile 100.0%, most 100.0%, 20351 full
    inner corner   1458 cells, mean  61.2%, 90th percentile  80.0%, most 100.0%, 10 full  (680..356 x 880..756 um)

The full cells of the whole die lie over the SRAMs, whose Metal1 to Metal4
the map counts as used, and over the notch. The inner corner, a window of
200 by 400 um left of the notch's corner where both symbol buses turn, is
less crowded than the rest, and the router finished with no overflow and no
violation. The notch pins end at 705.75 um, 55.3 um below the halo of
datapath 0's SRAMs.

.. image:: ../doc/images/tdmd_1k_placed_r24.png
   :width: 480
   :alt: placed derivative (run r24)

The rows end at 52.5%, between the 52% and 53% that the project's target
check holds, so the outline stood and the flow went on to sign-off (run
r25).
