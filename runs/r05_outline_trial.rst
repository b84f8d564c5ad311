r05: a tighter outline from the routed area (not adopted)
=========================================================

The outline of r02b allowed 18% of growth after synthesis for the trees,
repair and spares, as the plan estimated. The routed layout of r04 grew by
12% (411,125 um2 at synthesis with flops as scan, 458,695 um2 routed), so
its rows end at 51.1% against the 53% that sized them. We tried the height
that the measured growth gives, keeping the width, on a scratch copy of the
flow (``make gds`` and the own target check):

================================== ========== ========== ==========
figure                             r04        r05a       r05b
================================== ========== ========== ==========
bounding box height (um)           1,240      1,202      1,217
tree builder's skew bound (ns)     0.15       0.15       0.15, 0.10
row utilization                    51.1%      54.3%      52.6%, 52.9%
setup, func slow (ns, flow)        +0.752     +0.786     +0.763, +0.720
hold, func fast (ns, flow)         +0.033     +0.040     +0.069, +0.057
router violations                  0          0          0, 0
A1 reserve into error register     +1.060     -          +0.795
clock skew clk_dmd, own check (ns) 0.183      -          0.216, 0.236
================================== ========== ========== ==========

At 1,217 um the rows reach 52.9% with timing met and routing clean, but the
``clk_dmd`` skew rises past the 0.20 ns that the stage budget leaves, and a
tighter bound on the tree builder made it worse, not better. The cause was
not traced. The builder's bound acts before timing repair and routing, while
the own check measures the routed, extracted tree, so the tree may need
balancing again after repair. The signed-off outline therefore stays at
1,760 x 1,240 um, 2% under the utilization target.

Correction (run r06): the own check's skew figures above were taken without
wire delay, because the check extracted the layout but did not read the
extraction back. With the wires the skew is about 0.13 ns at either height,
so the reason given here for keeping 1,240 um does not hold. The outline was
made 1,217 um high in run r07.
