# Holds the final tdmd layout to the targets that sign-off does not measure; exits 1 on any miss that is not
# listed in the pending file.
# Run as: openroad -exit scripts/check_targets.tcl with FINAL_DEF and TARGETS_DESIGN set (SPARE_MAP, FINAL_SPEF
# and PENDING_FILE optional)

source flow/settings.tcl

# A miss listed in the pending file as check_targets/DESIGN/ITEM, with the item's spaces as underscores, is shown
# as open and does not fail the run. A listed item that does not fail is an error, so a met target loses its row.
set design [expr {[info exists ::env(TARGETS_DESIGN)] ? $::env(TARGETS_DESIGN) : ""}]
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending {}
if {[file isfile $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "check_targets/$design/*" $key]} { dict set pending $key 0 }
    }
    close $file
}

set failures 0
set open_items 0
proc result {ok item figure} {
    global failures open_items pending design
    set key check_targets/$design/[string map {" " _} $item]
    if {$ok} {
        set verdict PASS
    } elseif {[dict exists $pending $key]} {
        set verdict OPEN
        dict set pending $key 1
        incr open_items
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-5s %-36s %s" $verdict $item $figure]
}
proc finish {} {
    global failures open_items pending pending_file
    dict for {key seen} $pending {
        if {!$seen} {
            puts [format "%-5s %-36s %s" FAIL "pending row" "$key in $pending_file, but the item does not fail"]
            incr failures
        }
    }
    puts "check_targets: $failures failed, $open_items open"
    exit [expr {$failures ? 1 : 0}]
}

if {$design ni {standard 1k b0}} { result 0 "design name" "TARGETS_DESIGN is '$design', not standard, 1k or b0" }

# inputs
set def_file [expr {[info exists ::env(FINAL_DEF)] ? $::env(FINAL_DEF) : "$build_dir/final/tdmd.def"}]
set spare_map [expr {[info exists ::env(SPARE_MAP)] ? $::env(SPARE_MAP) : "$build_dir/place/spare_map.tsv"}]
set spef_file [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : ""}]
foreach path [list $def_file $spare_map $spef_file] {
    if {$path ne "" && ![file isfile $path]} { result 0 "input $path" "missing" }
}
if {![file isfile $def_file]} { finish }

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# utilization
# Rows are cut around the SRAMs and their halos and stop at the notch, so they are the standard-cell area.
set cell_area 0.0
set spare_area 0.0
set spares {}
set spare_flop_cells {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set is_flop [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] eq "NULL"}]
    # Tie cells that hold spare inputs are no spares themselves.
    if {[regexp {(^|[./])spare} [$inst getName]] && ![string match sg13g2_tie* [$master getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spares [$inst getName]
        if {$is_flop} {
            lappend spare_flop_cells $inst
        }
    } elseif {$is_flop} {
        lappend flops $inst
    }
}
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $rows_area}]
result [expr {$utilization >= $least_utilization && $utilization <= $target_utilization}] "utilization" \
    [format "%.1f%% (%.0f of %.0f um2 of rows, %.1f%% to %.1f%%)" $utilization $cell_area $rows_area $least_utilization $target_utilization]

# spare cells
set spare_share [expr {100.0 * $spare_area / $cell_area}]
result [expr {$spare_share >= 2.0}] "spare area" \
    [format "%.2f%% of the standard-cell area (%d cells, %.0f um2), at least 2%%" $spare_share [llength $spares] $spare_area]

# Spare reach
# Every register needs a spare gate and a spare flop on its own clock within 150 um, since a metal change
# cannot move a spare from one clock to the other. Distance is the straight line between cell centres.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[lindex [lmap iterm [$cell getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc nearest {x y points} {
    set best 1e30
    foreach point $points {
        lassign $point point_x point_y
        set best [expr {min($best, hypot($x - $point_x, $y - $point_y))}]
    }
    um $best
}

set reach_limit 150.0
set spare_flops_of {}
foreach spare $spare_flop_cells {
    dict lappend spare_flops_of [clock_port $spare] [center $spare]
}
set spare_gate_points [lmap name $spares {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] ne "NULL"} continue
    center $inst
}]
set reach(gate) [dict create farthest 0.0 register "" beyond 0]
set unclocked {}
foreach clock {clk_dmd pclk} {
    set reach($clock) [dict create farthest 0.0 register "" beyond 0 registers 0 spares 0]
    if {[dict exists $spare_flops_of $clock]} { dict set reach($clock) spares [llength [dict get $spare_flops_of $clock]] }
}
foreach inst $flops {
    lassign [center $inst] x y
    set clock [clock_port $inst]
    if {$clock ni {clk_dmd pclk}} {
        lappend unclocked [$inst getName]
        continue
    }
    dict incr reach($clock) registers
    set points [expr {[dict exists $spare_flops_of $clock] ? [dict get $spare_flops_of $clock] : {}}]
    foreach {kind distance} [list $clock [nearest $x $y $points] gate [nearest $x $y $spare_gate_points]] {
        if {$distance > $reach_limit} { dict incr reach($kind) beyond }
        if {$distance > [dict get $reach($kind) farthest]} {
            dict set reach($kind) farthest $distance
            dict set reach($kind) register [$inst getName]
        }
    }
}
result [expr {![llength $unclocked]}] "registers traced to a clock port" \
    "[llength $flops] registers, not traced: [llength $unclocked] [lrange $unclocked 0 3]"
foreach clock {clk_dmd pclk} {
    set figures $reach($clock)
    if {![dict get $figures spares]} {
        result 0 "$clock spare flop within 150 um" "no spare flops for [dict get $figures registers] registers"
        continue
    }
    result [expr {[dict get $figures registers] && ![dict get $figures beyond]}] "$clock spare flop within 150 um" \
        [format "%d spare flops for %d registers, farthest %.1f um from %s, %d registers beyond" \
            [dict get $figures spares] [dict get $figures registers] [dict get $figures farthest] \
            [dict get $figures register] [dict get $figures beyond]]
}
set figures $reach(gate)
if {![llength $spare_gate_points]} {
    result 0 "spare gate within 150 um" "no spare gates for [llength $flops] registers"
} else {
    result [expr {![dict get $figures beyond]}] "spare gate within 150 um" \
        [format "%d spare gates, farthest %.1f um from %s, %d registers beyond" \
            [llength $spare_gate_points] [dict get $figures farthest] [dict get $figures register] [dict get $figures beyond]]
}

# Spare flops on free clock leaves
# A respin's flops must clock in every cycle, so no clock gate may stand between a spare flop and its clock
# port. The walk goes up from each spare's clock pin through buffers and inverters to the port.
set gated_spares {}
set unclocked_spares {}
foreach spare $spare_flop_cells {
    set net [[$spare findITerm CLK] getNet]
    set reached ""
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            set reached [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            set reached $master
            break
        }
        set net [[lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    }
    if {$reached ni {clk_dmd pclk}} {
        if {$reached eq ""} { lappend unclocked_spares [$spare getName] } else { lappend gated_spares "[$spare getName] ($reached)" }
    }
}
result [expr {[llength $spare_flop_cells] && ![llength $gated_spares] && ![llength $unclocked_spares]}] "spare flops on free clock leaves" \
    [format "%d spare flops, behind a gate or cell: %s, not traced to a clock port: %s" [llength $spare_flop_cells] \
        [join $gated_spares] [join $unclocked_spares]]

if {[file isfile $spare_map]} {
    set listed {}
    set map [open $spare_map]
    foreach line [split [read $map] "\n"] {
        set name [lindex [split $line "\t"] 0]
        if {$name ne "" && $name ne "instance"} { lappend listed $name }
    }
    close $map
    set unlisted [lmap name $spares { if {$name ni $listed} { set name } else continue }]
    set absent [lmap name $listed { if {$name ni $spares} { set name } else continue }]
    result [expr {[llength $listed] && ![llength $unlisted] && ![llength $absent]}] "spare map matches the layout" \
        "[llength $listed] listed, not listed: [lrange $unlisted 0 3], not in the layout: [lrange $absent 0 3]"
}

# pin sides
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
proc side {bterm} {
    global width height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= 0} { return left }
    if {[$box yMin] <= 0} { return bottom }
    if {[$box xMax] == $width / 2 && [$box yMin] >= $height / 2} { return notch }
    return other
}
set pin_rules {
    sym0_* notch  sym1_* notch  clk_dmd notch
    soft0_* bottom  soft1_* bottom
    psel left  penable left  pwrite left  paddr* left  pwdata* left  prdata* left  pready left  pslverr left
    pclk left  presetn left  rst_dmd_n left  scan_en left  scan_mode left  scan_in* left  scan_out* left
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $pin_rules { if {[string match $pattern [$bterm getName]]} { set wanted $edge; break } }
    incr pins
    if {$wanted eq "" || [side $bterm] ne $wanted} { lappend misplaced "[$bterm getName]:[side $bterm]" }
}
result [expr {![llength $misplaced]}] "pin sides" "$pins pins, misplaced: [lrange $misplaced 0 5]"
set clock_box [lindex [[lindex [[$block findBTerm clk_dmd] getBPins] 0] getBoxes] 0]
set corner_distance [expr {[um [$clock_box yMin]] - [um $height] / 2}]
result [expr {[side [$block findBTerm clk_dmd]] eq "notch" && $corner_distance < 50}] "clk_dmd at the inner corner" \
    [format "%.1f um above it, at most 50" $corner_distance]

# grid layers
# Signal layers are left to sign-off, which holds every signal and clock net to Metal5.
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
result [expr {[llength $supply_layers] && ![llength $stray]}] "grid on Metal5 and TopMetal1" "rails and straps on $supply_layers"

# clock trees
# The timing plan leaves about 0.2 ns of the 8.51 ns stage for clock variation, after uncertainty, setup,
# clock-to-output and derating at the slow corner, and pclk is held to the same figure.
set skew_limit 0.2
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef_file ne "" && [file isfile $spef_file]} {
    read_spef $spef_file
    set parasitics "from [file tail $spef_file]"
} elseif {$routed} {
    # Timing keeps no wires until the extraction is read back from its SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set extracted [file join [file dirname $def_file] check_targets.spef]
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Arrivals are taken without derating, and the SRAM clock pins stay out of the skew because the tree
# balances them by their own insertion delay.
unset_timing_derate
foreach clock {clk_dmd pclk} {
    set port_net [[[$block findBTerm $clock] getNet] getName]
    set on_port 0
    set arrivals {}
    set sram_arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
            lappend sram_arrivals $arrival
        } else {
            lappend arrivals $arrival
        }
        if {[get_full_name [get_nets -of_objects $pin]] eq $port_net} { incr on_port }
    }
    if {![llength $arrivals]} {
        result 0 "clock tree $clock" "no registers"
        continue
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sram_text ""
    if {[llength $sram_arrivals]} {
        set sram_text [format ", %d SRAMs %.3f to %.3f" [llength $sram_arrivals] [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }
    result [expr {$on_port == 0}] "clock tree $clock" \
        [format "insertion %.3f to %.3f ns (mean %.3f) at %d registers%s, %d on the port's net, slow corner, %s" \
            $earliest $latest $mean [llength $arrivals] $sram_text $on_port $parasitics]
    set skew [expr {$latest - $earliest}]
    result [expr {$skew <= $skew_limit}] "clock skew $clock" [format "%.3f ns, at most %.2f" $skew $skew_limit]
}

# reset trees, for the record beside the clock trees
# Insertion counts from the synchronizer's bypass output, the first cell above the tree that is no buffer,
# to every load, on the rising edge that releases the reset.
proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }
foreach port $scan_async_ports {
    set top [$block findInst ${port}_tree_root]
    if {$top eq "NULL"} {
        puts [format "INFO  %-36s %s" "reset tree $port" "no tree"]
        continue
    }
    set root [[$top findITerm A] getNet]
    while {1} {
        set driver [lindex [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} break
        set root [[[$driver getInst] findITerm A] getNet]
    }
    set start [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    set delays {}
    set depths {}
    set nets [list [list $root 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net depth
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
                continue
            }
            lappend delays [expr {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] - $start}]
            lappend depths $depth
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set low [tcl::mathfunc::min {*}$delays]
    set high [tcl::mathfunc::max {*}$delays]
    puts [format "INFO  %-36s %s" "reset tree $port" \
        [format "insertion %.3f to %.3f ns (mean %.3f, spread %.3f) at %d loads, %d to %d buffers deep, slow corner, %s" \
            $low $high $mean [expr {$high - $low}] [llength $delays] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $parasitics]]
}

finish
