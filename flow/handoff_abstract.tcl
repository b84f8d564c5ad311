# tdmd hand-off: the block's abstract as the router writes it, before the notch is cleared

source flow/common.tcl

set output $::env(ABSTRACT_LEF)

read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/route/$top.odb"}]
write_abstract_lef $output
