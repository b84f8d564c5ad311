# tdmd power grid: Metal1 rails and TopMetal1 straps, with Metal5 straps across every SRAM

source flow/common.tcl
load_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# The rails rise to TopMetal1 on via stacks, so Metal5 carries no core straps that would cut them off.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins are upright Metal4 stripes, so horizontal Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_stripe_width -pitch $sram_stripe_pitch -offset $sram_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
report_stage pdn
