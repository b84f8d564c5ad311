r02: first placements on the L floorplan
========================================

Two placements decided the outline. Both ran synthesis, the floorplan with
the scan swap, the grid and placement with stitching (``make place``), with
ideal clocks, the 5% derates and 0.26 ns of uncertainty at the slow corner.

* r02a placed width 12 on the plan's first outline, 1,760 x 1,450 um.
* r02b placed width 14 (r01) on the outline derived from its synthesized
  area, 1,760 x 1,240 um (the derivation is in the specification, section
  *Outline from the measured area*).

================================= ============== ==============
figure                            r02a           r02b
================================= ============== ==============
DEROT_WIDTH                       12             14
outline                           1,760 x 1,450  1,760 x 1,240
cells placed (synthesis count)    23,425         25,592
standard-cell area                407,900 um2    432,300 um2
row utilization                   34.7%          48.1%
worst setup slack, slow corner    +0.737 ns      +0.800 ns
total negative slack              0              0
into the error register (A1)      not measured   +1.08 ns
out of the derotated register     not measured   +1.08 ns
worst spot at global routing      125%           120%
scan chains                       7 + 1          7 + 1
================================= ============== ==============

The worst paths of r02b run from the SRAM outputs into the read-data
registers of the diversity units (6.4 ns of the macro's clock to output),
then the derotator multiplies. The loop stages keep more than the A1
reserves. The row utilization of 48.1% leaves room for the clock trees, hold
buffers and spares, which the 53% target allows for.

What was left out: hold is not judged before the clock trees (the SRAM
inputs show -0.56 ns with ideal clocks, as the plan expects), the datapath
regions of the plan were not drawn as fences (the placer keeps each region
closed and the logic outside overflowed), and the placer leaves part of the
band under datapath 1's SRAM group sparse.
