# Distance from every register to the nearest free spare of each kind, on a routed database or DEF

foreach name {SURVEY_DB SURVEY_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set survey_db $::env(SURVEY_DB)
set report_file $::env(SURVEY_REPORT)
if {![file readable $survey_db]} { error "no file $survey_db" }

source flow/settings.tcl
set radius [expr {[info exists ::env(SURVEY_RADIUS)] ? $::env(SURVEY_RADIUS) : $spare_flop_reach}]
if {[file extension $survey_db] eq ".def"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_def $survey_db
} else {
    read_db $survey_db
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$survey_db holds no design" }
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the port whose clock reaches a pin, through the tree's buffers and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set source ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set source [$pin getInst] }
        }
        if {$source eq ""} { return none }
        set input "NULL"
        foreach name {A CLK} {
            set input [$source findITerm $name]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} { return none }
        set net [$input getNet]
    }
    return none
}

proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [string match spare_tie_* [$net getName]]}
}

# registers, and the free spares by kind
# A register is a flop with a scan enable, as the reach check counts them, less the clock gates. A spare gate is
# free while its output drives nothing, a spare flop while its D is on its tie.
set registers {}
set gates {}
set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match spare_gate_* $name]} {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output ne "" && [$output getNet] eq "NULL"} { dict lappend gates [string map {sg13g2_ {}} $master] [centre $inst] }
    } elseif {[string match spare_flop_* $name]} {
        if {[on_tie [$inst findITerm D]]} { dict lappend flops [clock_root [$inst findITerm CLK]] [centre $inst] }
    } elseif {[$inst findITerm SCE] ne "NULL" && ![string match sg13g2_slgcp* $master]} {
        lappend registers [list $name [centre $inst] [clock_root [$inst findITerm CLK]]]
    }
}
if {![llength $registers]} { error "no registers in $survey_db" }
if {![dict size $gates]} { error "no free spare gate in $survey_db" }
if {![dict size $flops]} { error "no free spare flop in $survey_db" }

proc nearest {x y points} {
    set manhattan 1e9
    set euclid 1e9
    foreach point $points {
        lassign $point px py
        set dx [expr {abs($px - $x)}]
        set dy [expr {abs($py - $y)}]
        set manhattan [expr {min($manhattan, $dx + $dy)}]
        set euclid [expr {min($euclid, hypot($dx, $dy))}]
    }
    list $manhattan $euclid
}

# nearest rank
proc rank {sorted share} {
    lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
}

set kinds [lsort [dict keys $gates]]
set distances {}
set worst_register {}
set beyond_manhattan 0
set beyond_euclid 0
set clockless 0
set far_registers {}
set flop_manhattan {}
set flop_euclid {}
foreach entry $registers {
    lassign $entry name point clock
    lassign $point x y
    foreach kind $kinds {
        set distance [lindex [nearest $x $y [dict get $gates $kind]] 0]
        dict lappend distances $kind $distance
        if {![dict exists $worst_register $kind] || $distance > [lindex [dict get $worst_register $kind] 1]} {
            dict set worst_register $kind [list $name $distance]
        }
    }
    if {![dict exists $flops $clock]} {
        incr clockless
        incr beyond_manhattan
        incr beyond_euclid
        continue
    }
    lassign [nearest $x $y [dict get $flops $clock]] manhattan euclid
    dict lappend flop_manhattan $clock $manhattan
    dict lappend flop_euclid $clock $euclid
    if {$manhattan > $radius} { incr beyond_manhattan }
    if {$euclid > $radius} {
        incr beyond_euclid
        lappend far_registers [list $name $clock $euclid $manhattan]
    }
    if {![dict exists $worst_register $clock] || $manhattan > [lindex [dict get $worst_register $clock] 1]} {
        dict set worst_register $clock [list $name $manhattan]
    }
}

set report [open $report_file w]
puts $report "distance from each register to the nearest free spare, centre to centre, on $survey_db"
puts $report [format "registers %d, free spare gates %d, free spare flops %d (%s)" [llength $registers] \
    [tcl::mathop::+ {*}[lmap kind $kinds { llength [dict get $gates $kind] }]] \
    [tcl::mathop::+ {*}[lmap clock [dict keys $flops] { llength [dict get $flops $clock] }]] \
    [join [lmap clock [dict keys $flops] { string cat $clock " " [llength [dict get $flops $clock]] }] ", "]]
puts $report ""
puts $report "# by kind, Manhattan um"
puts $report [format "%-12s %6s %9s %9s %9s  %s" kind spares median p95 worst "farthest register"]
foreach kind $kinds {
    set sorted [lsort -real [dict get $distances $kind]]
    puts $report [format "%-12s %6d %9.1f %9.1f %9.1f  %s" $kind [llength [dict get $gates $kind]] \
        [rank $sorted 0.5] [rank $sorted 0.95] [lindex $sorted end] [lindex [dict get $worst_register $kind] 0]]
}

# spare flops of each register's own clock
puts $report ""
puts $report "# flops by clock, Manhattan and Euclidean um"
puts $report [format "%-12s %9s %6s %9s %9s %9s %9s %9s %9s  %s" clock registers spares median p95 worst median_e p95_e worst_e "farthest register"]
dict for {clock values} $flop_manhattan {
    set sorted [lsort -real $values]
    set straight [lsort -real [dict get $flop_euclid $clock]]
    puts $report [format "%-12s %9d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $clock [llength $values] [llength [dict get $flops $clock]] \
        [rank $sorted 0.5] [rank $sorted 0.95] [lindex $sorted end] [rank $straight 0.5] [rank $straight 0.95] [lindex $straight end] \
        [lindex [dict get $worst_register $clock] 0]]
}
puts $report ""
puts $report "# spare flop reach"
puts $report [format "registers with no free spare flop of their clock within %.0f um: %d Euclidean, %d Manhattan" $radius $beyond_euclid $beyond_manhattan]
puts $report "registers whose clock has no free spare flop at all: $clockless"
foreach entry [lrange [lsort -real -decreasing -index 2 $far_registers] 0 19] {
    puts $report [format "  %-60s %-8s %7.1f um Euclidean %7.1f um Manhattan" {*}$entry]
}
close $report
puts "wrote $report_file"
