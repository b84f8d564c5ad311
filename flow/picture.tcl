# Draws a stage's DEF as a PNG, run as: openroad -exit flow/picture.tcl with STAGE set

source flow/settings.tcl
set stage $::env(STAGE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/$stage/$top.def

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Pin Markers" visible true
save_image -resolution 1.5 $build_dir/$stage/$top.png
