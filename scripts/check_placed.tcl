# Holds a placed tdmd DEF and the flow settings to the floorplan and scan targets; exits 1 on any miss.
# Run as: openroad -exit scripts/check_placed.tcl with PLACED_DEF set

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
proc result {ok item detail} {
    global failures
    puts [format "%-5s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch [list [expr {$width / 2}] [expr {$height / 2}] $width $height]
set points [[$block getDieAreaPolygon] getPoints]
set die_polygon {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend die_polygon [list [$point getX] [$point getY]]
}
set die_polygon [lsort -unique $die_polygon]
result [expr {[llength $die_polygon] == 6 && [list [expr {$width / 2}] [expr {$height / 2}]] in $die_polygon}] "die is an L" "[llength $die_polygon] corners, box [um $width] x [um $height] um"

# utilization
set core [$block getCoreArea]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isCore]} { set cell_area [expr {$cell_area + $area}] }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} continue
    if {$rect eq $notch} continue
    lappend hard_blockages $rect
}
# Rows are cut around the SRAMs and their halos and stop at the notch, so they give the free area.
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}
set free_area $rows_area
set utilization [expr {100.0 * $cell_area / $free_area}]
result [expr {$utilization <= $target_utilization}] "utilization" [format "%.1f%% of %.0f um2 left by SRAMs, halos and the notch (target %.1f%%)" $utilization $free_area $target_utilization]

# notch keep-out
set placed_in_notch [lmap inst [$block getInsts] { if {[overlap [box_of $inst] $notch]} { $inst getName } else continue }]
result [expr {![llength $placed_in_notch]}] "notch holds no cell" "[llength $placed_in_notch] cells [lrange $placed_in_notch 0 3]"
set notch_placement 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch && [$blockage getMaxDensity] == 0} { set notch_placement 1 }
}
result $notch_placement "notch placement blockage" ""
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch} { lappend blocked_layers [[$box getTechLayer] getName] }
}
set open_layers [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} { $layer getName } else continue }]
result [expr {![llength $open_layers]}] "notch routing blockages" "unblocked: $open_layers"
set wires_in_notch 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $notch]} { incr wires_in_notch }
        }
    }
}
result [expr {$wires_in_notch == 0}] "notch holds no supply wire" "$wires_in_notch shapes"

# keep-outs around SRAMs
set in_halo 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [box_of $inst]
    foreach rect $hard_blockages { if {[overlap $box $rect]} { incr in_halo; break } }
}
result [expr {$in_halo == 0}] "SRAM halos hold no cell" "$in_halo cells"

# SRAM groups
# Each macro's datapath, ensemble and bank come from the diversity registers that drive it.
source flow/sram_roles.tcl
set core_top [$core yMax]
set notch_core_y [expr {$height / 2 - [$core yMin]}]
set srams [lsort -dictionary [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { $inst getName } else continue }]]
result [expr {[llength $srams] == 2 * 2 * $sram_rows}] "SRAMs of $sram_master" "[llength $srams] found, [expr {2 * 2 * $sram_rows}] wanted"
foreach name $srams {
    set inst [$block findInst $name]
    set role [sram_role $inst]
    set datapath [dict get $role datapath]
    set bank [dict get $role bank]
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    set quarter [expr {$datapath == 0 ? [list 0 [expr {$height / 2}] [expr {$width / 2}] $height] : [list [expr {$width / 2}] 0 $width [expr {$height / 2}]]}]
    lassign $quarter qx0 qy0 qx1 qy1
    set inside [expr {$x0 >= $qx0 && $x1 <= $qx1 && $y0 >= $qy0 && $y1 <= $qy1}]
    set group_top [expr {$datapath == 0 ? $core_top : $notch_core_y}]
    set sram_height [expr {$y1 - $y0}]
    if {$bank == 0} {
        set expected_orient R0
        set expected_top $group_top
    } else {
        set expected_orient MX
        set expected_top [expr {$group_top - $sram_height - round($sram_channel * $dbu)}]
    }
    set ok [expr {$inside && $orient eq $expected_orient && abs($y1 - $expected_top) <= $dbu && [$inst isFixed]}]
    result $ok "$name" "datapath $datapath ensemble [dict get $role ensemble] bank $bank $orient at ([um $x0], [um $y0]), top [um $y1] (want $expected_orient, top [um $expected_top])"
}

# pin sides
proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
proc side {bterm} {
    global width height
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {$x0 <= 0} { return left }
    if {$y0 <= 0} { return bottom }
    if {$x1 == $width / 2 && $y0 >= $height / 2} { return notch }
    return other
}
set pin_rules {
    sym0_* notch  sym1_* notch  clk_dmd notch
    soft0_* bottom  soft1_* bottom
    psel left  penable left  pwrite left  paddr* left  pwdata* left  prdata* left  pready left  pslverr left
    pclk left  presetn left  rst_dmd_n left  scan_en left  scan_mode left  scan_in* left  scan_out* left
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $pin_rules { if {[string match $pattern $name]} { set wanted $edge; break } }
    incr checked
    if {$wanted eq "" || [side $bterm] ne $wanted} { lappend misplaced "$name:[side $bterm]" }
}
result [expr {![llength $misplaced]}] "pin sides" "$checked pins, misplaced: [lrange $misplaced 0 5]"
set sym0_low [expr {2 ** 40}]
set sym1_high 0
foreach bterm [$block getBTerms] {
    lassign [pin_box $bterm] x0 y0
    if {[string match sym0_* [$bterm getName]]} { set sym0_low [expr {min($sym0_low, $y0)}] }
    if {[string match sym1_* [$bterm getName]]} { set sym1_high [expr {max($sym1_high, $y0)}] }
}
result [expr {$sym0_low > $sym1_high}] "sym0 above sym1" "lowest sym0 [um $sym0_low], highest sym1 [um $sym1_high]"
lassign [pin_box [$block findBTerm clk_dmd]] x0 y0
set clock_distance [expr {[um $y0] - [um $height] / 2}]
result [expr {$clock_distance < 50}] "clk_dmd at the inner corner" "[format %.1f $clock_distance] um above it"
set notch_top 0
foreach bterm [$block getBTerms] {
    if {[side $bterm] eq "notch"} { set notch_top [expr {max($notch_top, [lindex [pin_box $bterm] 3])}] }
}
set halo_bottom $height
foreach name $srams {
    lassign [box_of [$block findInst $name]] x0 y0 x1 y1
    if {$y0 >= $height / 2} { set halo_bottom [expr {min($halo_bottom, $y0 - round($sram_pin_halo * $dbu))}] }
}
result [expr {$notch_top < $halo_bottom}] "notch pins below the SRAM halo" "top pin [um $notch_top], halo of datapath 0's SRAMs [um $halo_bottom]"

# routing layers
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high_pins [lmap bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set layer [[ord::get_db_tech] findLayer [lindex [pin_box $bterm] 4]]
    if {[$layer getRoutingLevel] > $top_level} { $bterm getName } else continue }]
result [expr {![llength $high_pins] && $top_signal_layer eq "Metal5" && [lindex [split $signal_layers -] 1] eq "Metal5"}] \
    "signals up to Metal5" "settings $signal_layers, pins above: $high_pins"
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
set supply_layers [dict keys $supply_layers]
set stray [lmap layer $supply_layers { if {$layer ni [concat Metal1 $grid_layers]} { set layer } else continue }]
result [expr {![llength $stray] && "TopMetal2" ni $supply_layers}] "grid on Metal5 and TopMetal1" "rails and straps on $supply_layers"

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
# Repairs may put buffers, inverter pairs or an inverter on Q_N between chain flops; only an odd count inverts.
set inverted_links 0
proc through_buffers {net {count_links 1}} {
    global inverted_links
    set inversions 0
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q_N"} { incr inversions }
    if {$count_links && $inversions % 2} { incr inverted_links }
    return $net
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set chains_ok 0
for {set index 0} {$index < $scan_chains_dmd + $scan_chains_apb} {incr index} {
    # walk back from the scan output to the scan input
    set net [through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set clocks {}
    set length 0
    set tail ""
    set reached_input 0
    while {$length <= $scan_flops} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set reached_input [expr {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"}]
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] eq "NULL"} break
        if {$tail eq ""} { set tail $inst }
        dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
        incr length
        set net [through_buffers [[$inst findITerm SCD] getNet]]
    }
    incr chained $length
    set clock_list [dict keys $clocks]
    set tail_source ""
    if {$tail ne ""} { set tail_source [driver_of [through_buffers [[$tail findITerm D] getNet] 0]] }
    set tail_first_stage 0
    if {$tail_source ne "NULL" && $tail_source ne ""} {
        set source_inst [$tail_source getInst]
        if {[$source_inst findITerm CLK] ne "NULL" && [clock_port [[$source_inst findITerm CLK] getNet]] ne [lindex $clock_list 0]} { set tail_first_stage 1 }
        if {[string match sg13g2_tie* [[$source_inst getMaster] getName]]} { set tail_first_stage 1 }
    } elseif {$tail ne ""} {
        foreach bterm [[through_buffers [[$tail findITerm D] getNet] 0] getBTerms] {
            if {[$bterm getName] in $scan_async_ports} { set tail_first_stage 1 }
        }
    }
    set ok [expr {$reached_input && [llength $clock_list] == 1 && !$tail_first_stage}]
    if {$ok} { incr chains_ok }
    result $ok "scan chain $index" "$length flops on [join $clock_list ,], ends at [expr {$tail eq "" ? "-" : [$tail getName]}]"
}
result [expr {$chained == $scan_flops && !$inverted_links}] "every scan flop on a chain" "$chained of $scan_flops, $inverted_links inverted links"
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result [expr {$scan_en_loads <= 16}] "scan_en buffered as a tree" "$scan_en_loads loads on the port's net"

puts "check_placed: $failures failed"
if {$failures} { exit 1 }
