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

# A close view, such as the inner corner, takes its area in um from PICTURE_AREA and leaves the grid out.
# PICTURE_RESOLUTION (um a pixel) and PICTURE_FILE give the smaller copies for the documents.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 1.5}]
set file [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$build_dir/$stage/$top.png"}]
if {[info exists ::env(PICTURE_AREA)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -area $::env(PICTURE_AREA) -resolution $resolution $file
} else {
    save_image -resolution $resolution $file
}
