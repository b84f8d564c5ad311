# tdmd placement: global placement, spares, scan stitching, repair and detailed placement

source flow/common.tcl
source flow/reports.tcl
load_stage pdn
set dir [stage_dir place]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Buffers from synthesis were chosen before the cells had places, so repairs rebuild them after placement.
remove_buffers

# first global placement
global_placement -density $place_density -random_seed $place_seed

# port buffers
# Case analysis holds the test controls, so buffer_ports passes them over and they get theirs here.
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net $port -buffer_name ${port}_port -net_name ${port}_port
}
global_connect

# buffer trees for the resets, then timing-driven placement from there
estimate_parasitics -placement
repair_design {*}[hook repair_design_options]
source flow/sram_ties.tcl
global_placement -incremental -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# reset trees
# The repair above chains buffers on the reset nets wherever timing allows. They are taken out, and each reset
# gets a balanced tree from its synchronizer, built on the places that timing-driven placement has given.
source flow/reset_tree.tcl

# Spares go beside the registers where timing-driven placement has put them, since the A1 gates must sit close
# to the error and derotated registers. They join the chains, so the chains are stitched after them.
source flow/spares.tcl
source flow/scan_stitch.tcl

# buffer tree for scan_en, then legal places
estimate_parasitics -placement
repair_design {*}[hook repair_design_options]
detailed_placement
improve_placement -random_seed $place_seed
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# congestion
hook congestion $dir/congestion.rpt

estimate_parasitics -placement
save_stage place
report_stage place
write_spare_map $dir/spare_map.tsv $dir/spare_reach.rpt
