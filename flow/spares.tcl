# Spare gates and scan flops for metal-only changes, fixed in place before the chains are stitched

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

proc master_area {name} {
    set cell [master $name]
    expr {[$cell getWidth] * double([$cell getHeight]) / $::dbu / $::dbu}
}

proc flop_cells {pattern} {
    lmap inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm SCE] ne "NULL"} { set inst } else continue
    }
}

proc centre_of {insts} {
    if {![llength $insts]} { error "no cells to find a centre of" }
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $insts] / $::dbu}] [expr {$y / [llength $insts] / $::dbu}]
}

# rows, and the sites that spares take in each
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [$row getSpacing]]
}
set site_step [lindex $rows 0 4]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set taken {}

# Placement blockages, the partial one at the corner too, take their sites away from spares.
set index 0
foreach row $rows {
    lassign $row left right row_y
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] < $row_y + $row_step && [$box yMax] > $row_y} {
            dict lappend taken $index [list [$box xMin] [$box xMax]]
        }
    }
    incr index
}

proc row_free {index left right} {
    global taken
    if {![dict exists $taken $index]} { return 1 }
    foreach span [dict get $taken $index] {
        lassign $span from to
        if {$left < $to && $right > $from} { return 0 }
    }
    return 1
}

# Put a run of cells into the rows nearest to (x, y), each row taking up to the given width before the next.
proc place_run {names masters x y width} {
    global rows taken site_step dbu
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set span [expr {round($width * $dbu)}]
    set order {}
    set index 0
    foreach row $rows {
        lassign $row left right row_y
        lappend order [list $index [expr {abs($row_y - $y) * 4 + max(0, $left - $x, $x - $right)}]]
        incr index
    }
    set order [lsort -integer -index 1 $order]
    set placed {}
    set pending [lmap name $names cell $masters { list $name $cell }]
    foreach entry $order {
        if {![llength $pending]} break
        set index [lindex $entry 0]
        lassign [lindex $rows $index] row_left row_right row_y orient
        set start [expr {max($row_left, min($x - $span / 2, $row_right - $span))}]
        set start [expr {$row_left + (($start - $row_left) / $site_step) * $site_step}]
        set cursor $start
        while {[llength $pending] && $cursor - $start < $span} {
            lassign [lindex $pending 0] name cell
            set cell_width [$cell getWidth]
            if {$cursor + $cell_width > $row_right} break
            if {![row_free $index $cursor [expr {$cursor + $cell_width}]]} {
                incr cursor $site_step
                continue
            }
            set inst [odb::dbInst_create $::block $cell $name]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            dict lappend taken $index [list $cursor [expr {$cursor + $cell_width}]]
            lappend placed $inst
            set pending [lrange $pending 1 end]
            incr cursor $cell_width
        }
    }
    if {[llength $pending]} { error "no room for spare cells near [expr {$x / $dbu}] [expr {$y / $dbu}]" }
    return $placed
}

# Each input pin goes to a tie cell of the group, at most eight pins to a tie. Where spare_tie_share_reach is
# set, a pin takes a tie of a group before it that has room and stands within that reach, in Manhattan measure.
set tie_count 0
set placed_ties {}
proc tie_inputs {pins level x y} {
    global tie_count placed_ties
    set cell [master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set output [expr {$level ? "L_HI" : "L_LO"}]
    if {[info exists ::spare_tie_share_reach]} {
        set left {}
        foreach pin $pins {
            set shared 0
            foreach entry $placed_ties {
                lassign $entry tie_level net tie_x tie_y
                if {$tie_level == $level && [llength [$net getITerms]] <= 8 && \
                        abs($tie_x - $x) + abs($tie_y - $y) <= $::spare_tie_share_reach} {
                    $pin connect $net
                    set shared 1
                    break
                }
            }
            if {!$shared} { lappend left $pin }
        }
        set pins $left
    }
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        incr tie_count
        set name spare_tie_$tie_count
        set tie [lindex [place_run [list $name] [list $cell] $x $y 8.0] 0]
        set net [odb::dbNet_create $::block ${name}_net]
        [$tie findITerm $output] connect $net
        foreach pin [lrange $pins $first [expr {$first + 7}]] { $pin connect $net }
        lappend ties $tie
        lappend placed_ties [list $level $net $x $y]
    }
    return $ties
}

proc input_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { set iterm } else continue
    }
}

set spare_gates {}
set spare_flops {}
set spare_ties {}
set spare_group {}
set spare_clock {}
set gate_count 0
set flop_count 0

# A group of gates, with flops on a clock, in one block of rows at (x, y).
proc add_group {group x y gate_cells flop_count_here clock} {
    global gate_count flop_count spare_gates spare_flops spare_ties spare_group spare_clock spare_flop_cell
    set names {}
    set masters {}
    for {set index 0} {$index < $flop_count_here} {incr index} {
        incr flop_count
        lappend names spare_flop_$flop_count
        lappend masters [master $spare_flop_cell]
    }
    foreach name $gate_cells {
        incr gate_count
        lappend names spare_gate_$gate_count
        lappend masters [master $name]
    }
    set area [tcl::mathop::+ 0.0 {*}[lmap cell $masters { expr {[$cell getWidth] * double([$cell getHeight])} }]]
    set width [expr {max(12.0, sqrt($area) / $::dbu * 1.6)}]
    set low_pins {}
    set high_pins {}
    set clock_net [[[$::block findBTerm $clock] getNet] getName]
    foreach inst [place_run $names $masters $x $y $width] {
        dict set spare_group [$inst getName] $group
        if {[$inst findITerm SCE] ne "NULL"} {
            lappend spare_flops $inst
            dict set spare_clock [$inst getName] $clock
            [$inst findITerm CLK] connect [[$::block findBTerm $clock] getNet]
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
        } else {
            lappend spare_gates $inst
            lappend low_pins {*}[input_pins $inst]
        }
    }
    lappend spare_ties {*}[tie_inputs $low_pins 0 $x $y]
    if {[llength $high_pins]} { lappend spare_ties {*}[tie_inputs $high_pins 1 $x $y] }
}

proc group_area {} {
    set total 0.0
    foreach inst [concat $::spare_gates $::spare_flops] {
        set total [expr {$total + [master_area [[$inst getMaster] getName]]}]
    }
    return $total
}

set design_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} { set design_area [expr {$design_area + [master_area [[$inst getMaster] getName]]}] }
}
set spare_budget [expr {$design_area * $spare_area_growth * $spare_area_share}]

# dense groups beside the loops and control
foreach datapath {0 1} {
    lassign [centre_of [flop_cells "u_datapath$datapath.u_derotator.derotated_\[iq\]_q*"]] x y
    add_group loop${datapath}_derotated $x $y $spare_derotated_gates 0 clk_dmd
    lassign [centre_of [flop_cells "u_datapath$datapath.u_strip_loop.error_q*"]] x y
    add_group loop${datapath}_error $x $y $spare_error_gates 0 clk_dmd
}
lassign [centre_of [concat [flop_cells u_regs.*] [flop_cells u_cdc.*]]] x y
add_group control $x $y $spare_control_gates $spare_control_flops pclk

# grid of flops over the rows
set core [$block getCoreArea]
set grid_points {}
for {set gy [expr {[$core yMin] / double($dbu) + $spare_grid_pitch / 2}]} {$gy < [$core yMax] / double($dbu)} {set gy [expr {$gy + $spare_grid_pitch}]} {
    for {set gx [expr {[$core xMin] / double($dbu) + $spare_grid_pitch / 2}]} {$gx < [$core xMax] / double($dbu)} {set gx [expr {$gx + $spare_grid_pitch}]} {
        foreach row $rows {
            lassign $row left right row_y
            if {abs($row_y / double($dbu) - $gy) < $spare_grid_pitch / 4 && $left / double($dbu) <= $gx && $gx <= $right / double($dbu)} {
                lappend grid_points [list $gx $gy]
                break
            }
        }
    }
}

# Registers out of reach of the grid, as the first placement has them, get a point of their own.
set reach [expr {$spare_flop_reach - $spare_reach_margin}]
set covered [concat [lmap flop $spare_flops { centre_of [list $flop] }] $grid_points]
foreach inst [flop_cells *] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [centre_of [list $inst]] x y
    set nearest 1e9
    foreach point $covered { set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}] }
    if {$nearest > $reach} {
        lappend grid_points [list $x $y]
        lappend covered [list $x $y]
    }
}

# gates at the points, one of each kind in turn, up to the area share
proc spread_gates {points kinds used} {
    set point_gates [lrepeat [llength $points] {}]
    set point 0
    set kind 0
    while {$used + [master_area [lindex $kinds $kind]] <= $::spare_budget} {
        set cell [lindex $kinds $kind]
        lset point_gates $point [concat [lindex $point_gates $point] [list $cell]]
        set used [expr {$used + [master_area $cell]}]
        set point [expr {($point + 1) % [llength $points]}]
        if {$point == 0} { set kind [expr {($kind + 1) % [llength $kinds]}] }
    }
    return $point_gates
}

proc on_rows {x y window} {
    foreach row $::rows {
        lassign $row left right row_y
        if {abs($row_y / double($::dbu) - $y) < $window && $left / double($::dbu) <= $x && $x <= $right / double($::dbu)} { return 1 }
    }
    return 0
}

if {![info exists spare_gate_reach]} {
    set point_gates [spread_gates $grid_points $spare_grid_gates \
        [expr {[group_area] + [llength $grid_points] * [master_area $spare_flop_cell]}]]
    set index 0
    foreach point $grid_points gates $point_gates {
        add_group grid[incr index] {*}$point $gates 1 clk_dmd
    }
} else {
    # Gates stand apart from the flops. Clusters sit among the registers of the tightest paths, one for each tile
    # of the given size that holds such registers.
    foreach cluster $spare_register_clusters {
        lassign $cluster name pattern tile gates
        set tiles {}
        foreach inst [flop_cells $pattern] {
            lassign [centre_of [list $inst]] x y
            dict lappend tiles [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $inst
        }
        if {![dict size $tiles]} { error "no registers match $pattern for the spare cluster $name" }
        set index 0
        foreach key [lsort -dictionary [dict keys $tiles]] {
            add_group $name[incr index] {*}[centre_of [dict get $tiles $key]] $gates 0 clk_dmd
        }
    }

    # A lattice of rows the reach apart, with points twice the reach apart along each and every other row shifted
    # by the reach, leaves no place farther than the reach from a point, in Manhattan measure.
    set gate_points {}
    set shift 0
    for {set gy [expr {[$core yMin] / double($dbu) + $spare_gate_reach / 2}]} {$gy < [$core yMax] / double($dbu)} {set gy [expr {$gy + $spare_gate_reach}]} {
        for {set gx [expr {[$core xMin] / double($dbu) + $spare_gate_reach / 2 + $shift}]} {$gx < [$core xMax] / double($dbu)} {set gx [expr {$gx + 2 * $spare_gate_reach}]} {
            if {[on_rows $gx $gy [expr {$spare_gate_reach / 4}]]} { lappend gate_points [list $gx $gy] }
        }
        set shift [expr {$spare_gate_reach - $shift}]
    }
    set reach [expr {$spare_gate_reach + $spare_reach_margin}]
    foreach inst [flop_cells *] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        lassign [centre_of [list $inst]] x y
        set nearest 1e9
        foreach point $gate_points { set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}] }
        if {$nearest > $reach} { lappend gate_points [list $x $y] }
    }

    set index 0
    foreach point $grid_points {
        add_group grid[incr index] {*}$point {} 1 clk_dmd
    }

    # A metal change cannot move a spare flop to another clock, so pclk registers out of reach of control's
    # spares, such as the crossing's synchronizers beside the datapaths, get pclk flops of their own.
    set pclk_points [lmap flop $spare_flops {
        if {[dict get $spare_clock [$flop getName]] ne "pclk"} continue
        centre_of [list $flop]
    }]
    set index 0
    foreach inst [flop_cells *] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        if {[clock_port $inst] ne "pclk"} continue
        lassign [centre_of [list $inst]] x y
        set nearest 1e9
        foreach point $pclk_points { set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}] }
        if {$nearest > $spare_flop_reach - $spare_reach_margin} {
            add_group pclk[incr index] $x $y {} 1 pclk
            lappend pclk_points [list $x $y]
        }
    }
    set point_gates [spread_gates $gate_points $spare_grid_gates [group_area]]
    set index 0
    foreach point $gate_points gates $point_gates {
        add_group lattice[incr index] {*}$point $gates 0 clk_dmd
    }
    puts [format "spares: %d lattice points at a reach of %.0f um, %d flop points" [llength $gate_points] $spare_gate_reach [llength $grid_points]]
}

# Gates and ties are dont_touch. Flops stay free, because the tree builder stops at a dont_touch sink (ODB-0370).
foreach inst [concat $spare_gates $spare_ties] { $inst setDoNotTouch 1 }
foreach inst $spare_ties { [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet] setDoNotTouch 1 }
global_connect

puts [format "spares: %d gates, %d flops, %d ties, %.0f um2, %.2f%% of the %.0f um2 of cells placed so far" \
    [llength $spare_gates] [llength $spare_flops] [llength $spare_ties] [group_area] \
    [expr {100 * [group_area] / $design_area}] $design_area]

# The map lists every spare with its place, clock and chain, and the reach report gives the first placement's reach
# for each clock. The own checks judge the final layout.
proc write_spare_map {map_file reach_file} {
    global block dbu spare_group spare_clock chains spare_flop_reach
    set chain_of {}
    set index 0
    foreach entry $chains {
        foreach inst [lindex $entry 1] { dict set chain_of [$inst getName] $index }
        incr index
    }
    set map [open $map_file w]
    puts $map "instance\tcell\tx_um\ty_um\tgroup\tclock\tchain"
    foreach name [lsort -dictionary [dict keys $spare_group]] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        set clock [expr {[dict exists $spare_clock $name] ? [dict get $spare_clock $name] : "-"}]
        set chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "-"}]
        puts $map [format "%s\t%s\t%.2f\t%.2f\t%s\t%s\t%s" $name [[$inst getMaster] getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $spare_group $name] $clock $chain]
    }
    close $map

    report_spare_reach $spare_flop_reach $reach_file
}
