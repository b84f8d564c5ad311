# Tools of the tdmd build and the options that every run gets

# Every tool run uses the same thread count, so results repeat.
THREADS := 8

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# floorplan, power grid, placement, clock trees and routing
PNR := laypnr -exit

# The router's own commands and options, which the flow's scripts call through hooks
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# equivalence of a flow netlist with the RTL
EQUIV := tools/equiv.sh

# B0's units with their enables held, against A0's and A2's RTL
STEP_EQUIV := tools/step_equiv.sh

# four-state simulation of a file list, for the scan shift and unknown-value checks
SIM := tools/sim.sh

# the locked bench's runs in four states, on the design file given
BENCH_SIM := tools/bench_sim.sh
