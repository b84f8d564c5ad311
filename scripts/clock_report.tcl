# Clock trees and clock latency of the routed tdmd at one corner, as plain figures
# Run from the project's root as: openroad -exit scripts/clock_report.tcl, with CLOCK_CORNER (slow, typ or fast),
# CLOCK_SPEF and CLOCK_REPORT set (CLOCK_DEF and CLOCK_THREADS optional).

source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build_dir/final/$top.def"}]
set spef_file $::env(CLOCK_SPEF)
set report_file $::env(CLOCK_REPORT)
set threads [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]

# libraries of each corner, standard cells first
set cell_lib_dir $pdk_ref/sg13g2_stdcell/lib
set sram_lib_dir $pdk_ref/sg13g2_sram/lib
set corner_libs [dict create \
    slow $slow_libs \
    typ  [list $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib] \
    fast $fast_libs]
if {![dict exists $corner_libs $corner]} { error "unknown corner $corner, expected one of [dict keys $corner_libs]" }
foreach path [list $def_file $spef_file] {
    if {![file isfile $path]} { error "missing input $path" }
}

# One corner a session. With a second one loaded, the arrivals mix the corners.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_def $def_file
set_thread_count $threads

# The port budgets count from the built tree, and our figures must be theirs.
set clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

set db [ord::get_db]
set block [ord::get_db_block]

# cell roles
proc is_macro {master_name} {
    set master [$::db findMaster $master_name]
    expr {$master ne "NULL" && [$master isBlock]}
}

proc stage_kind {master_name pin_name} {
    set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$lib_cell eq ""} { return other }
    if {[get_property $lib_cell is_buffer]} { return buffer }
    if {[get_property $lib_cell is_inverter]} { return inverter }
    set lib_pin [lindex [get_lib_pins -quiet */$master_name/$pin_name] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} { return gate }
    return other
}

# Early and late arrival of the rise at a register's clock pin, counted from the clock's rising edge at 0 ns.
# The rise must follow that edge, which it does where the fall comes later, since no latency here reaches
# half a period.
proc rise_arrival {clock object} {
    set clocks [lmap item [get_property $object clocks] { get_name $item }]
    if {$clocks ne [list $clock]} { error "[get_full_name $object] is reached by clocks {$clocks}, not by $clock alone" }
    set early [get_property $object arrival_min_rise]
    set late [get_property $object arrival_max_rise]
    set fall [get_property $object arrival_min_fall]
    foreach value [list $early $late $fall] {
        if {![string is double -strict $value]} { error "no $clock arrival at [get_full_name $object]" }
    }
    if {$late >= $fall} { error "the rise at [get_full_name $object] follows the falling edge of $clock" }
    list $early $late
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# clock pins of every register, whichever clock reaches it
set register_pins {}
foreach pin [all_registers -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

set lines {}
set notes {}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    # registers of the clock, SRAMs aside
    set registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[is_macro [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set registers [get_full_name $pin] $pin
    }
    if {![dict size $registers]} { error "$clock reaches no register" }

    # tree from the port
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "$clock has no port net" }
    set counts [dict create buffer 0 inverter 0 gate 0]
    set gate_masters {}
    set levels {}
    set traced {}
    set sram_pins 0
    set other_loads {}
    set max_fanout -1
    set max_fanout_net ""
    set seen {}
    set queue [list [list [get_nets [[$port getNet] getName]] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} continue
        dict set seen $net_name 1
        set fanout [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master_name [get_property $cell ref_name]
            set pin_name [get_property $pin name]
            set full_name [get_full_name $pin]
            # Sign-off leaves antenna diodes out of the fanout limit.
            if {$master_name eq $antenna_diode} continue
            incr fanout
            if {[is_macro $master_name]} {
                incr sram_pins
                continue
            }
            if {[dict exists $registers $full_name]} {
                lappend levels $depth
                dict set traced $full_name 1
                continue
            }
            set kind [stage_kind $master_name $pin_name]
            if {$kind eq "other" || [dict exists $register_pins $full_name]} {
                lappend other_loads $full_name
                continue
            }
            dict incr counts $kind
            if {$kind eq "gate"} { dict incr gate_masters $master_name }
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend queue [list $next [expr {$depth + 1}]] }
            }
        }
        if {$fanout > $max_fanout || ($fanout == $max_fanout && [string compare $net_name $max_fanout_net] < 0)} {
            set max_fanout $fanout
            set max_fanout_net $net_name
        }
    }
    set untraced [lmap name [dict keys $registers] { if {[dict exists $traced $name]} continue; set name }]
    if {[llength $untraced]} {
        error "$clock: [llength $untraced] registers are not reached from the port through buffers, inverters and clock gates, such as [lindex $untraced 0]"
    }

    # arrivals
    set arrivals {}
    dict for {name pin} $registers {
        lassign [rise_arrival $clock $pin] early late
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    set arrivals [lsort -real $arrivals]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set average [mean $arrivals]

    set figures [list \
        registers [dict size $registers] \
        sram_clock_pins $sram_pins \
        other_loads [llength $other_loads] \
        buffers [dict get $counts buffer] \
        inverters [dict get $counts inverter] \
        clock_gates [dict get $counts gate] \
        levels_min [tcl::mathfunc::min {*}$levels] \
        levels_max [tcl::mathfunc::max {*}$levels] \
        max_fanout $max_fanout \
        max_fanout_net $max_fanout_net \
        mean_arrival_ns [format %.3f $average] \
        insertion_min_ns [format %.3f $earliest] \
        insertion_max_ns [format %.3f $latest] \
        skew_ns [format %.3f [expr {$latest - $earliest}]]]
    # SRAM clock pins, which lead the registers by a planned offset
    set offsets {}
    foreach pin [get_pins -quiet */A_CLK] {
        if {![is_macro [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[lmap item [get_property $pin clocks] { get_name $item }] ne [list $clock]} continue
        lassign [rise_arrival $clock $pin] early late
        set offset [expr {$average - ($early + $late) / 2.0}]
        lappend offsets $offset
        lappend notes [format "%s: %s leads the registers' mean arrival by %.3f ns" $clock [get_full_name $pin] $offset]
    }
    if {[llength $offsets] != $sram_pins} { error "$clock: $sram_pins SRAM clock pins on the tree, [llength $offsets] timed" }
    if {[llength $offsets]} {
        lappend figures sram_offset_min_ns [format %.3f [tcl::mathfunc::min {*}$offsets]] \
            sram_offset_max_ns [format %.3f [tcl::mathfunc::max {*}$offsets]]
    }
    foreach {figure value} $figures { lappend lines "$clock $corner $figure $value" }
    set gate_text [join [lmap {master count} $gate_masters { format "%d %s" $count $master }] ", "]
    lappend notes "$clock: clock gates [expr {$gate_text eq "" ? "none" : $gate_text}]"
    if {[llength $other_loads]} { lappend notes "$clock: other loads [lrange $other_loads 0 4]" }
}

# report
# The corner copies of an extraction differ in their capacitance unit alone, so the unit names the copy.
set spef [open $spef_file]
set capacitance_unit ""
while {[gets $spef line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*C_UNIT\s+(.*\S)} $line -> capacitance_unit]} break
}
close $spef
set header [list \
    "Clock trees of tdmd at the $corner corner" \
    "layout [file tail $def_file], parasitics [file tail $spef_file] (C_UNIT $capacitance_unit), Liberty [join [lmap lib [dict get $corner_libs $corner] { file tail $lib }] {, }]" \
    "registers are the clock pins of the sequential standard cells that the clock reaches, behind clock gates too, without the SRAMs' clock pins and the clock gates themselves" \
    "mean_arrival_ns is the mean arrival of the clock's rising edge at the registers, midway between early and late arrival with the constraints' derates, as the port budgets count it" \
    "insertion_min_ns and insertion_max_ns are the same arrival at the earliest and the latest register, and skew_ns is their difference" \
    "levels count the buffers, inverters and clock gates from the port to a register" \
    "max_fanout is the most loads on one clock net (the port's or a stage's output), antenna diodes aside" \
    "other_loads are inputs on the clock nets that are neither registers, SRAMs nor tree stages" \
    "sram_offset_min_ns and sram_offset_max_ns are the least and the most by which an SRAM clock pin leads the registers' mean arrival"]
set report [open $report_file.part w]
foreach line [concat $header $notes] { puts $report "# $line" }
foreach line $lines { puts $report $line }
close $report
file rename -force $report_file.part $report_file
foreach line $lines { puts $line }
