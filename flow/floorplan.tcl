# tdmd floorplan: L-shaped die, SRAM groups, pins, blockages and the scan swap

source flow/common.tcl
read_libraries
read_verilog $build_dir/synth/${top}_synth.v
link_design $top
read_sdc $func_sdc
if {$reserve_sdc ne ""} { read_sdc $reserve_sdc }
set_thread_count $threads

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline from the synthesized area
# Flops count at the size of their scan twins. Clock tree, repairs and spares add about 12% to that, and the
# result must fill the rows left by the notch, the SRAMs and their halos at the target utilization.
set sram_width [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { incr sram_count; continue }
    if {[dict exists $scan_twins [$master getName]]} { set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]] }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set needed_rows [expr {$cell_area * $growth_after_synthesis * 100.0 / $target_utilization}]
set sram_keep_out [expr {$sram_count * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_pin_halo)}]
set least_width [expr {2 * (2 * $sram_width + max($sram_top_gap, $sram_inner_gap) + 2 * $core_margin_x)}]
set least_height [expr {2 * ($sram_rows * ($sram_height + $sram_pin_halo) + ($sram_rows - 1) * $sram_channel + $core_margin_y + $least_band_height)}]
set derived_width [expr {max($die_width, $least_width)}]
set derived_height [expr {max($least_height, ($needed_rows + $sram_keep_out) / (0.75 * $derived_width))}]
set report [open [stage_dir floorplan]/outline.rpt w]
puts $report [format "synthesized cells, scan %10.0f um2" $cell_area]
puts $report [format "rows needed at %.0f%%     %10.0f um2" $target_utilization $needed_rows]
puts $report [format "SRAMs with halos        %10.0f um2" $sram_keep_out]
puts $report [format "least outline           %7.1f x %7.1f um" $least_width $least_height]
puts $report [format "derived outline         %7.1f x %7.1f um" $derived_width $derived_height]
puts $report [format "set outline             %7.1f x %7.1f um%s" $die_width $die_height [expr {$outline_from_area ? " (replaced by the derived one)" : ""}]]
close $report
if {$outline_from_area} {
    set die_width $derived_width
    set die_height $derived_height
}

# outline
# Both halves of each side are snapped to whole rows and sites, so that the notch corner lies on the row grid.
set site_master [[[ord::get_db] findLib sg13g2_stdcell] findSite $site]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set die_width [expr {round($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {round($die_height / (2 * $row_height)) * 2 * $row_height}]
set core_margin_x [expr {round($core_margin_x / $site_width) * $site_width}]
set core_margin_y [expr {round($core_margin_y / $row_height) * $row_height}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_margin_y $core_right $core_notch_y \
                    $core_notch_x $core_notch_y $core_notch_x $core_top $core_margin_x $core_top]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# notch keep-out
# The notch holds the front end on the chip, so nothing of ours may be placed or routed there.
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$notch_box }
}

# SRAM groups
# Top rows sit flush with the top core edge (datapath 0) or under the notch (datapath 1), pins facing down;
# where a datapath has a second row, it is mirrored below the channel so that its pins face up. Ensemble e takes
# column e and bank b row b, as the diversity registers that drive each macro tell.
source flow/sram_roles.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    set role [sram_role $inst]
    set datapath [dict get $role datapath]
    set column [dict get $role ensemble]
    set row [dict get $role bank]
    if {$row >= $sram_rows} { error "SRAM $name is bank $row, but a datapath has $sram_rows rows" }
    if {$datapath == 0} {
        set group_left $core_margin_x
        set group_top $core_top
    } else {
        set group_left [expr {$core_right - 2 * $sram_width - $sram_inner_gap}]
        set group_top $core_notch_y
    }
    set gap [expr {$row == 0 ? $sram_top_gap : $sram_inner_gap}]
    set x [expr {$group_left + $column * ($sram_width + $gap)}]
    if {$row == 0} {
        set y [expr {$group_top - $sram_height}]
        set orient R0
    } else {
        set y [expr {$group_top - 2 * $sram_height - $sram_channel}]
        set orient MX
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM

    # halo, wider on the pin side
    set box [$inst getBBox]
    set below [expr {$orient eq "R0" ? $sram_pin_halo : $sram_halo}]
    set above [expr {$orient eq "R0" ? $sram_halo : $sram_pin_halo}]
    set core [$block getCoreArea]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - round($sram_halo * $dbu))}] [expr {max([$core yMin], [$box yMin] - round($below * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($sram_halo * $dbu))}] [expr {min([$core yMax], [$box yMax] + round($above * $dbu))}]
}

# no rows under the SRAMs and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_pin_halo

# inner corner
# The symbol bus of datapath 1 turns the corner here beside its SRAM group, so cells are kept sparse.
create_blockage -region [list [expr {$core_notch_x - $corner_blockage_width}] [expr {$core_notch_y - $corner_blockage_height}] \
                             $core_notch_x $core_notch_y] -max_density $corner_blockage_density

# pins
# Pins of a group go in port order at a fixed pitch from a start along one edge.
proc place_pin_row {patterns layer start_x start_y step_x step_y size} {
    set x $start_x
    set y $start_y
    foreach pattern $patterns {
        set bterms [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { $term getName } else continue }]]
        if {![llength $bterms]} { error "no port matches $pattern" }
        foreach name $bterms {
            place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
            set x [expr {$x + $step_x}]
            set y [expr {$y + $step_y}]
        }
    }
    return [list $x $y]
}
set vertical_pin [list $pin_depth 0.3]
set horizontal_pin [list 0.3 $pin_depth]
set half_depth [expr {$pin_depth / 2}]

# left edge: APB and resets, then scan
set next [place_pin_row {presetn pclk psel penable pwrite paddr* pwdata* prdata* pready pslverr rst_dmd_n} \
    $vertical_edge_pin_layer $half_depth $left_pin_start 0 $pin_pitch $vertical_pin]
place_pin_row {scan_en scan_mode scan_in* scan_out*} \
    $vertical_edge_pin_layer $half_depth [expr {[lindex $next 1] + 4 * $pin_pitch}] 0 $pin_pitch $vertical_pin

# bottom edge: soft-bit lanes
place_pin_row {soft0_* soft1_*} $horizontal_edge_pin_layer $bottom_pin_start $half_depth $pin_pitch 0 $horizontal_pin

# notch edge: clk_dmd at the inner corner, then symbol port 1 and symbol port 0 above it
set notch_pin_x [expr {$notch_x - $half_depth}]
set next [place_pin_row {clk_dmd sym1_* sym0_*} $vertical_edge_pin_layer $notch_pin_x [expr {$notch_y + $notch_pin_start}] 0 $notch_pin_pitch $vertical_pin]

# The last notch pin must stay below the halo of every SRAM that faces the notch edge.
set last_pin_top [expr {[lindex $next 1] - $notch_pin_pitch + [lindex $vertical_pin 1] / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_bottom [expr {[$box yMin] / double($dbu) - ([$inst getOrient] eq "R0" ? $sram_pin_halo : $sram_halo)}]
    if {[$box xMax] / double($dbu) + $sram_halo < $notch_x - 50.0 || $halo_bottom < $notch_y} continue
    if {$last_pin_top > $halo_bottom} {
        error [format "notch pins reach %.2f um, above the halo of %s at %.2f um" $last_pin_top [$inst getName] $halo_bottom]
    }
    puts [format "floorplan: notch pins end at %.2f um, %.2f um below the halo of %s" $last_pin_top [expr {$halo_bottom - $last_pin_top}] [$inst getName]]
}

# scan flops
source flow/scan_replace.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

save_stage floorplan
report_stage floorplan
