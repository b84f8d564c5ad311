# Tools of the tdmd build and the options that every run gets

# Every tool run uses the same thread count, so results repeat.
THREADS := 8

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# floorplan, power grid and placement
PNR := laypnr -exit

# equivalence of a flow netlist with the RTL
EQUIV := tools/equiv.sh
