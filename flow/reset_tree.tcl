# Reset trees: a planned buffer tree from each reset synchronizer to its registers

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc reset_master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { error "no cell $name" }
    return $found
}

proc is_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Walk up from a pin through buffers to the first cell that is no buffer.
proc source_of {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
}

# The reset port behind a root: one of the root cell's inputs comes from it, through a port buffer at most.
proc reset_port_of {root} {
    foreach iterm [[$root getInst] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        for {set step 0} {$net ne "NULL" && $step < 3} {incr step} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $::scan_async_ports} { return [$bterm getName] }
            }
            set driver [net_driver $net]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
    return ""
}

proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split pins into groups of at most size, cutting the wider side at a point that keeps the groups nearly full.
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set groups [expr {($count + $size - 1) / $size}]
    set lower_groups [expr {$groups / 2}]
    set lower_count [expr {round($count * double($lower_groups) / $groups)}]
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    concat [split_groups [lrange $sorted 0 [expr {$lower_count - 1}]] $size] \
           [split_groups [lrange $sorted $lower_count end] $size]
}

# roots, found from the registers' reset pins
# Every root must be the output of a reset synchronizer's scan bypass, a cell fed by one of the reset ports.
# Ties that hold the reset of spare and synchronizer flops are no roots.
set roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set root [source_of [$pin getNet]]
    if {$root eq "" || [string match sg13g2_tie* [[[$root getInst] getMaster] getName]]} continue
    dict set roots [[$root getNet] getName] $root
}
if {[dict size $roots] != [llength $scan_async_ports]} {
    error "found [dict size $roots] reset roots ([dict keys $roots]), expected one for each of $scan_async_ports"
}

set report [open [stage_dir place]/reset_tree.rpt w]
puts $report [format "%-10s %-28s %6s %6s %7s  %s" port root sinks levels buffers "buffers by level"]

foreach {root_name root} $roots {
    set port [reset_port_of $root]
    if {$port eq ""} { error "reset root $root_name is fed by none of $scan_async_ports" }
    set root_net [$root getNet]

    # Take out the buffers that earlier repairs put between the root and its loads.
    set sinks {}
    set old_buffers {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
                lappend old_buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root_net
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $root_net} { odb::dbNet_destroy $net }
    }

    # Level by level from the sinks up: a buffer at the centre of each group, leaves with room for one more
    # load, so that a respin can hang a spare flop on the nearest leaf.
    set items [lmap iterm $sinks { concat [list $iterm] [pin_place $iterm] }]
    set level 1
    set by_level {}
    while {1} {
        set size [expr {$level == 1 ? $reset_leaf_fanout : $reset_fanout}]
        set groups [split_groups $items $size]
        set cell [lindex $reset_tree_cells [expr {min($level, [llength $reset_tree_cells]) - 1}]]
        set is_top [expr {[llength $groups] == 1}]
        if {$is_top} { set cell $reset_tree_root_cell }
        set master [reset_master $cell]
        set next {}
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 1]
                incr y [lindex $item 2]
            }
            set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
            set name [expr {$is_top ? "${port}_tree_root" : "${port}_tree_${level}_$index"}]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            lappend next [concat [list [$buffer findITerm A]] [pin_place [$buffer findITerm A]]]
            incr index
        }
        lappend by_level [llength $groups]
        set items $next
        if {[llength $items] == 1} break
        incr level
    }
    [lindex $items 0 0] connect $root_net
    puts $report [format "%-10s %-28s %6d %6d %7d  %s" $port $root_name [llength $sinks] $level \
        [tcl::mathop::+ {*}$by_level] [join $by_level " "]]
}
close $report
global_connect

# sizes
# Each buffer grows until its output slew at the slow corner meets the tree's own bound. Trees are then kept
# from repairs, which would otherwise chain buffers into them again.
set tree_buffers [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $scan_async_ports [regsub {_tree_.*} $name {}]] >= 0 && [string match *_tree_* $name]} { set inst } else continue
}]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < [llength $sizes]} {incr round} {
    estimate_parasitics -placement
    set grown 0
    foreach inst $tree_buffers {
        set slew [get_property [get_pins [$inst getName]/X] slew_max]
        set step [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$slew > $reset_tree_slew && $step >= 0 && $step < [llength $sizes] - 1} {
            $inst swapMaster [reset_master [lindex $sizes $step+1]]
            incr grown
        }
    }
    puts "reset trees: round $round, $grown buffers grown"
    if {!$grown} break
}
foreach inst $tree_buffers {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
