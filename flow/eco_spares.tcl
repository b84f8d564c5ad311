# Spare-cell wiring shared by the metal-only respins: registers by name, free spares by kind, and the nets that a
# change touches. The respin's script sets eco_tag, which names its new nets, before it sources this file.

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# registers by their RTL name, without the database's escapes, and free spares by kind
# A scan flop is known by its scan data pin; the clock gates have a scan enable too. A register that repair
# cloned has more than one flop under its name. A spare gate is free while its output drives nothing.
set registers {}
set register_flops {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_gate_* $name]} {
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {[$output getNet] eq "NULL"} { dict lappend free [[$inst getMaster] getName] $inst }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        set register_name [string map {\\ {}} [lindex [split $name \$] 0]]
        dict set registers $register_name $inst
        dict lappend register_flops $register_name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    dict get $::registers $name
}

proc register_all {name} {
    if {![dict exists $::register_flops $name]} { error "no register $name" }
    dict get $::register_flops $name
}

proc load_count {net} {
    expr {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] \
        + [llength [$net getBTerms]]}
}

proc centre_of {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [centre [register $name]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

set touched {}
set used {}
set net_count 0

proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    # The reset trees are kept from repairs by dont_touch, which also bars a new load; the flag goes back on.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend ::touched $net
}

# The free spare of the given kinds that lies nearest to the points, by the sum of its Manhattan distances to
# them: with one point the nearest, with a driver and a load the one that adds the least wire between them.
proc nearest_free {cells points} {
    set best ""
    set best_cell ""
    set best_distance 1e9
    foreach cell $cells {
        foreach inst [expr {[dict exists $::free $cell] ? [dict get $::free $cell] : {}}] {
            lassign [centre $inst] cx cy
            set distance 0.0
            foreach point $points {
                lassign $point x y
                set distance [expr {$distance + abs($cx - $x) + abs($cy - $y)}]
            }
            if {$distance < $best_distance} {
                set best $inst
                set best_cell $cell
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { return {} }
    dict set ::free $best_cell [lsearch -all -inline -not -exact [dict get $::free $best_cell] $best]
    list $best $best_cell $best_distance
}

# Wire a spare's inputs and give its output a net; pins not named keep their tie.
proc wire_spare {spare function pins {output ""}} {
    lassign $spare inst cell distance
    $inst setDoNotTouch 0
    foreach {pin net} $pins { reconnect [$inst findITerm $pin] $net }
    if {$output eq ""} { set output [odb::dbNet_create $::block ${::eco_tag}_[incr ::net_count]_$function] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    lappend ::touched $output
    lappend ::used [list [$inst getName] $cell $function {*}[centre $inst] $distance]
    return $output
}

# Take the nearest free spare of a kind, wire its inputs and give its output a net.
proc gate {cell anchor function pins {output ""}} {
    set spare [nearest_free [list $cell] [list $anchor]]
    if {$spare eq ""} { error "no free spare $cell left for $function" }
    wire_spare $spare $function $pins $output
}

# A register's value on a net that can take the given number of new loads within the fanout limit of eight:
# its Q, else a repair buffer behind Q with room, else a spare buffer hung on Q as one load. Where Q already
# drives eight, the spare buffer takes the load nearest to it off Q as well, so that Q keeps eight.
proc q_net {name {more 1}} {
    set net [[[register $name] findITerm Q] getNet]
    if {[load_count $net] + $more <= 8} { return $net }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set copy [[$inst findITerm X] getNet]
        if {[load_count $copy] + $more <= 8} { return $copy }
    }
    set function [string map {. _ \[ _ \] {}} [regsub {^u_datapath(\d)\.u_derotator\.derotated_} $name {d\1}]]_copy
    set full [expr {[load_count $net] >= 8}]
    if {$full && ([llength [$net getBTerms]] || $more > 6)} { error "no room on $name for $more loads, nor for a buffer" }
    set copy [gate sg13g2_buf_2 [centre [register $name]] $function [list A $net]]
    if {$full} {
        set buffer [lindex [lindex $::used end] 0]
        lassign [centre [$::block findInst $buffer]] bx by
        set nearest ""
        set nearest_distance 1e9
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $buffer} continue
            lassign [centre [$iterm getInst]] lx ly
            set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
            if {$distance < $nearest_distance} {
                set nearest $iterm
                set nearest_distance $distance
            }
        }
        reconnect $nearest $copy
        puts "$::eco_tag: [[$nearest getInst] getName]/[[$nearest getMTerm] getName] moves from $name to spare $buffer"
    }
    return $copy
}

# the spares that the respin takes
proc write_spares_used {file} {
    set map [open $file w]
    puts $map "instance\tcell\tfunction\tx_um\ty_um\tdistance_um"
    foreach entry $::used {
        lassign $entry name cell function x y distance
        puts $map [format "%s\t%s\t%s\t%.2f\t%.2f\t%.1f" $name $cell $function $x $y $distance]
    }
    close $map
}
