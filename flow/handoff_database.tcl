# tdmd hand-off: name, outline and size of the delivered database, for the check to hold against the DEF

source flow/common.tcl

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set summary [open $::env(VIEW_SUMMARY) w]
puts $summary "design [$block getName]"
puts $summary "units [$block getDefUnits]"
puts $summary "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "nets [llength [$block getNets]]"
close $summary
