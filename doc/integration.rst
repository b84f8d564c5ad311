====================
tdmd hand-off views
====================

``tdmd`` goes to the chip as a hardened block: an L-shaped die of 1,759.68 by
1,217.16 um (bounding box) with the upper-right quarter, the notch, left to the
chip's front end. ``make handoff`` writes the views below into
``build/handoff/`` from the routed database and the final files, and
``make handoff-check`` reads them back. ``make a1-handoff`` writes and checks
the same views of the respin A1 in ``build/a1/handoff/``.

Integration
===========

Views
-----

=================================== ==============================================================
file                                contents and source
=================================== ==============================================================
``tdmd.lef``                        abstract: SIZE is the bounding box, the L on OVERLAP, pins
                                    with their shapes and antenna values, obstructions over the L
``tdmd_slow.lib``                   timing view at slow 1.08 V 125 C, SRAM slow 1.08 V 125 C
``tdmd_typ.lib``                    timing view at typical 1.20 V 25 C, SRAM typical 1.20 V 25 C
``tdmd_fast.lib``                   timing view at fast 1.32 V -40 C, SRAM fast 1.32 V -55 C
``tdmd.v``                          final netlist, a copy
``tdmd.spef``                       extracted parasitics of the final layout, a copy
``tdmd_func.sdc``                    func constraints, a copy
``tdmd_shift.sdc``                   shift constraints, a copy
``tdmd_common.sdc``                  margins, drivers and loads, which both source
=================================== ==============================================================

The abstract starts from the router's own abstract of the routed database.
That one blocks the whole bounding box on every layer, the notch included, so
we replace its obstructions. Each layer that the block uses (Metal1 to Metal5
and TopMetal1) is blocked over the L, less every pin of that layer and one
minimum spacing round it. TopMetal2 carries no obstruction.

Each timing view is written in a session that has only its own corner loaded,
because with several corners loaded the fast view gets the slow
clock-to-output. The views come from the func constraints with the drivers
removed (``set_driving_cell`` names a cell of the slow library and would add
its delay to every arc), on the routed database with the final SPEF. Note that
this SPEF was extracted once, at one RC corner, and serves all three views.

The notch
---------

The notch (879.84 by 608.58 um) is free on every layer in the abstract, so the
chip can place the front end there and route in it. The 50 symbol pins
(``sym0_*`` and ``sym1_*``) and ``clk_dmd`` sit on Metal3 on the notch's inner
vertical edge at x = 879.84 um, each 1 um deep, and are reached from the
notch. In the block's own database the notch keeps its placement and routing
blockages. The chip must keep its own cells and wires out of the L, which the
OVERLAP polygon gives to a placer that honours it.

Clocks and resets
-----------------

=============== ========================================================================
port            what the chip provides
=============== ========================================================================
``clk_dmd``     8.51 ns, on the notch edge just above the inner corner
``pclk``        20 ns, asynchronous to ``clk_dmd``, on the left edge by the APB pins
``rst_dmd_n``   asynchronous, low active, synchronized inside on ``clk_dmd``
``presetn``     asynchronous, low active, synchronized inside on ``pclk``
=============== ========================================================================

Both clocks must run while their resets are held, because each reset passes
through a three-stage synchronizer on its own clock. The resets need no timing
against either clock at the chip. The constraints bound each reset wire by one
period of its clock.

Port budgets
------------

The block meets the budgets below at every corner. Each is the share of the
period that the block leaves to the chip, counted from the mean clock arrival
at the block's registers, so the chip's tree must arrive at its own registers
about when the block's does. The views carry the block's clock latency.

=========================================== ========= ====================================
ports                                       clock     external delay, max / min
=========================================== ========= ====================================
``symK_*`` inputs, ``symK_ready``           clk_dmd   3.4 ns / 0.0 ns
``softK_ready``, ``softK_*`` outputs        clk_dmd   4.3 ns / 0.0 ns
APB inputs and outputs                      pclk      8.0 ns / 0.0 ns
``scan_in[6:0]``, ``scan_out[6:0]``         clk_dmd   8.0 ns / 0.0 ns, 20 ns in shift
``scan_in[7]``, ``scan_out[7]``             pclk      8.0 ns / 0.0 ns
=========================================== ========= ====================================

In shift mode every port is a 50 MHz interface with 8.0 ns on each side.
Every input is expected to be driven by a cell like ``sg13g2_buf_2`` and every
output loaded with 20 fF.

Power
-----

VDD and VSS are pins on TopMetal1 straps, 2.2 um wide every 50.4 um, which
the chip joins from TopMetal2. Each pin is the whole length of its strap.
The specification allows a static IR drop of 3% of the supply on each rail.
The chip's drop down to the pins adds to the block's own, so the two share
the 3%.

The block's share is taken at a stated activity rather than at one
workload, so that the chip can rely on it whatever the traffic. Every net
toggles 0.5 times per ``clk_dmd`` period (8.51 ns) with a duty of 0.5, the
clocks run at their own rates, and the supply is held at 1.20 V along every
TopMetal1 pin at the typical corner. ``make ir`` gives on the routed block
(run r09):

==== ========== ========= ===================================================
rail worst drop of supply worst pin
==== ========== ========= ===================================================
VDD  1.01 mV    0.084%    Metal1, beside a clock-tree buffer at (975, 385) um
VSS  1.19 mV    0.099%    Metal1, beside the root buffer of a gated clock at
                          (296, 321) um
==== ========== ========= ===================================================

At that activity the block takes 79.2 mW, which is 66 mA on each rail. We
round its share up to 0.1%, so the chip may use 2.9% (34.8 mV at 1.20 V)
from its supply to any point of the block's TopMetal1 pins. Note that this
includes the drop along each strap between the places where the chip's
TopMetal2 lands on it, because the block's figure holds the whole strap at
the supply.

A rate of 0.5 is random data on every bit in every cycle. The simulated
workload of sign-off averages 0.19 toggles per period on the cell outputs
outside the clock trees, and 1.0% of them toggle more often than 0.5. Even
at 1.0, every net toggling in every cycle, the block stays at 0.15% on VDD
and 0.13% on VSS (run r09). Sign-off's own figure (0.045% on VDD at 31.4 mW,
runs r07 and r09) is the drop of that workload and is no bound for other
traffic.

The respin A1
-------------

A1 changes metal only. Its abstract is the same file as A0's, byte for byte,
so the chip's floorplan and routing to the block stay as they are. Its
netlist, SPEF and timing views differ: STATUS takes writes (a write of 1 to
bit 5 or 7 clears a lock-loss flag, with no ``pslverr``), and the ``prdata``
bits 5 and 7 and ``pslverr`` come through one more gate. The views carry the
new arcs, and A1 meets every budget above.

Checks
------

``make handoff-check`` reads the abstract and the three views back. It checks
that OVERLAP is exactly the L, that no obstruction on any layer reaches into
the notch or out of the L, that SIZE is the bounding box, that every port has a
pin with shapes and the netlist's direction, and that the 50 symbol pins end on
the notch's inner edge. For each view it checks every port and its direction,
and that the clock-to-output of every output arc rises from fast to typical to
slow. ``make handoff-check-bad`` puts a Metal3 obstruction into the notch of a
copy of the abstract, and the check must fail on it.
