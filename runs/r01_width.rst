r01: derotator width from the first synthesis
=============================================

The plan sizes the block at about 31,000 cells and lets ``DEROT_WIDTH`` move
the size between 10 and 14 bits without changing throughput. We synthesized
the whole block at the slow corner for every width (``tools/synth.tcl``, third
argument, RTL of commit 9747afe with the datapath's configuration registers)
and counted cells as the sign-off size check does, buffers and ties aside.

=========== ============ ============== ============= =================
DEROT_WIDTH cells (all)  buffers, ties  logic cells   synthesis area
=========== ============ ============== ============= =================
10          21,608       865            20,743        959,033 um2
11          22,509       860            21,649        969,356 um2
12          23,425       815            22,610        979,227 um2
13          24,462       840            23,622        990,544 um2
14          25,592       895            24,697        1,002,196 um2
=========== ============ ============== ============= =================

The areas include 637,759 um2 of SRAM. Each extra bit adds about 1,000
cells, mostly in the table, the two multipliers of each datapath and the
estimator's amplitude registers.

Decision: ``DEROT_WIDTH`` = 14, which comes nearest 31,000 cells. Even there
the block is 20% under the plan's estimate, because the unit estimates of the
plan (14,500 cells a datapath) were above what the units need (about 12,000 a
datapath at width 14). No logic is added to reach the estimate, and the
floorplan is derived from the measured area instead.

The planned size was then corrected to about 25,000 cells, the count of this
run at width 14.
