# tdmd static IR drop of the routed block at a stated activity, fed at its TopMetal1 pins

source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set dir [setting IR_DIR $build_dir/ir]
file mkdir $dir
set database [setting IR_DB $build_dir/route/$top.odb]
set parasitics [setting IR_SPEF [file rootname $database].spef]
set corner [setting IR_CORNER typ]
set activity [setting IR_ACTIVITY 0.5]
set duty 0.5
set resistance [setting IR_RESISTANCE lef]
set instance_power [setting IR_INSTANCE_POWER ""]

# corners
# Sign-off times power and drop at the typical corner, so that is the default here too.
set corners [dict create \
    typ  [list 1.20 "typical 1.20 V 25 C" sg13g2_stdcell_typ_1p20V_25C.lib ${sram_master}_typ_1p20V_25C.lib] \
    slow [list 1.08 "slow 1.08 V 125 C" sg13g2_stdcell_slow_1p08V_125C.lib ${sram_master}_slow_1p08V_125C.lib]]
if {![dict exists $corners $corner]} { error "IR_CORNER must be one of [dict keys $corners], not $corner" }
lassign [dict get $corners $corner] supply corner_text cell_lib sram_lib

# kit resistances
# The flow's wire values (setRC.tcl) overwrite the layer resistances that the database carries, Metal1 at ten
# times its sheet resistance and the vias at a tenth. The technology LEF's values are taken before the
# database is read, and put back before the grid is solved.
read_lef $tech_lef
set lef_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { dict set lef_resistance [$layer getName] [$layer getResistance] }
}
read_lef $cell_lef
read_lef $sram_lef
read_liberty $pdk_ref/sg13g2_stdcell/lib/$cell_lib
read_liberty $pdk_ref/sg13g2_sram/lib/$sram_lib
read_db $database
read_sdc $func_sdc
set_thread_count $threads

# parasitics
# IR_SPEF=estimate serves a placed database, which has no clock tree yet, so its clocks stay ideal.
if {$parasitics eq "estimate"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from the placement, ideal clocks"
} else {
    if {![file exists $parasitics]} { error "no parasitics at $parasitics" }
    set_propagated_clock [all_clocks]
    read_spef $parasitics
    set wires "extracted ([file tail $parasitics]), propagated clocks"
}

# activity
# Every net but the clocks toggles at the given rate per clk_dmd period, with the given duty, whatever the
# traffic. IR_ACTIVITY=propagated keeps the tool's default of 0.1 at the inputs, carried through the logic.
set clock_period [get_property [get_clocks clk_dmd] period]
if {$activity eq "propagated"} {
    set activity_text "the tool's default: 0.1 per clk_dmd period at the inputs, propagated through the logic"
} else {
    set_power_activity -global -activity $activity -duty $duty -clock clk_dmd
    set_power_activity -input -activity $activity -duty $duty -clock clk_dmd
    set activity_text [format "%.2f per clk_dmd period (%.2f ns), duty %.2f, on every net; clocks at their own rates" \
        $activity $clock_period $duty]
}
report_power > $dir/power.rpt
set design_power [sta::design_power [sta::cmd_scene]]
lassign $design_power internal switching leakage total
set groups [dict create]
foreach group {sequential combinational clock macro pad} index {7 11 15 19 23} {
    dict set groups $group [lindex $design_power $index]
}
if {!($total > 0.0)} { error "no power was computed" }

# instance powers from a file
# A table of instance powers (instance, then total watts in the last column, with a header line) replaces the
# computed ones, to solve the grid at a simulated workload.
set power_text "computed at that activity"
if {$instance_power ne ""} {
    # Names are compared without their escapes, which the table and the database write differently.
    set instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
    }
    set table [open $instance_power]
    gets $table
    set total 0.0
    set count 0
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        set name [string map {\\ {}} [lindex $fields 0]]
        set watts [lindex $fields end]
        if {![dict exists $instances $name]} { error "$instance_power names $name, which the database lacks" }
        set_pdnsim_inst_power -inst [dict get $instances $name] -power $watts
        set total [expr {$total + $watts}]
        incr count
    }
    close $table
    set power_text "taken from [file tail $instance_power] ($count instances)"
}

# feed
# Sign-off holds every supply pin at the supply over its whole shape, so the pins are tiled with square
# sources as wide as the strap. The solver's own use of the pins fed less of each strap and left the average
# drop higher. Every pin must be on TopMetal1, since one on a lower layer would feed the grid where the chip
# cannot.
set feed [setting IR_FEED tiled]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set feed_text {}
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [open $dir/$net_name.vsrc w]
    set shapes 0
    set points 0
    foreach port [[$block findNet $net_name] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "TopMetal1"} { error "$net_name has a pin on $layer" }
                incr shapes
                set dx [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
                set dy [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
                set width [expr {min($dx, $dy)}]
                set length [expr {max($dx, $dy)}]
                set upright [expr {$dy > $dx}]
                set count [expr {max(1, int(ceil($length / $width)))}]
                set step [expr {$length / $count}]
                for {set i 0} {$i < $count} {incr i} {
                    set along [expr {($i + 0.5) * $step}]
                    if {$upright} {
                        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                        set y [expr {[$box yMin] / double($dbu) + $along}]
                    } else {
                        set x [expr {[$box xMin] / double($dbu) + $along}]
                        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                    }
                    puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $step $volts]
                    incr points
                }
            }
        }
    }
    close $sources
    if {$shapes == 0} { error "$net_name has no pin to feed it" }
    lappend feed_text "$net_name $shapes ($points sources)"
}
if {$feed eq "tiled"} {
    set feed_text "along the whole of every TopMetal1 pin, [join $feed_text {, }]"
} elseif {$feed eq "pins"} {
    set feed_text "the solver's own use of the TopMetal1 pins"
} else {
    error "IR_FEED must be tiled or pins, not $feed"
}

# layer resistances
if {$resistance eq "lef"} {
    set tech [ord::get_db_tech]
    dict for {name ohms} $lef_resistance { [$tech findLayer $name] setResistance $ohms }
    set resistance_text "technology LEF"
} elseif {$resistance eq "database"} {
    set resistance_text "the database's (the flow's wire values)"
} else {
    error "IR_RESISTANCE must be lef or database, not $resistance"
}
set tech [ord::get_db_tech]
set resistance_list {}
foreach name {Metal1 Via1 Metal4 Via4 Metal5 TopVia1 TopMetal1} {
    lappend resistance_list [format "%s %.4g" $name [[$tech findLayer $name] getResistance]]
}

# solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set rails {}
foreach net_name {VDD VSS} {
    set log $dir/$net_name.solve.log
    set command [list analyze_power_grid -net $net_name -voltage_file $dir/$net_name.voltage.csv \
        -enable_em -em_outfile $dir/$net_name.current.csv]
    if {$feed eq "tiled"} { lappend command -vsrc $dir/$net_name.vsrc }
    tee -quiet -file $log $command
    set file [open $log]
    set text [read $file]
    close $file
    foreach {key pattern} {worst {Worstcase IR drop: *([-0-9.eE+]+) V} average {Average IR drop *: *([-0-9.eE+]+) V} wire {Maximum current *: *([-0-9.eE+]+) A}} {
        if {![regexp $pattern $text -> value]} { error "no '[lindex [split $pattern :] 0]' in $log" }
        set $key $value
    }

    # worst pin from the voltage map, which has more digits than the solver's summary
    set map [open $dir/$net_name.voltage.csv]
    gets $map
    set worst_pin {}
    set worst_pin_drop -1.0
    while {[gets $map line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { error "unparsed line in $net_name.voltage.csv: $line" }
        lassign $fields inst terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst_pin_drop} {
            set worst_pin_drop $drop
            set worst_pin [list $inst $layer $x $y]
        }
    }
    close $map
    if {$worst_pin eq ""} { error "$net_name.voltage.csv has no pin" }
    set inst [$block findInst [string map {\\ {}} [lindex $worst_pin 0]]]
    set master [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
    set worst [expr {max($worst, $worst_pin_drop)}]
    lappend rails [list $net_name $worst $average $wire $worst_pin $master]
}

# report
set report [open $dir/ir.rpt w]
puts $report [format "%-12s %s" database $database]
puts $report [format "%-12s %s" corner "$corner_text, supply $supply V"]
puts $report [format "%-12s %s" activity $activity_text]
puts $report [format "%-12s %s" wires $wires]
puts $report [format "%-12s %s" feed $feed_text]
puts $report [format "%-12s %s" resistance "$resistance_text: [join $resistance_list {, }] (ohm per square or per cut)"]
puts $report ""
puts $report [format "power, %s: %.2f mW" $power_text [expr {$total * 1e3}]]
if {$instance_power eq ""} {
    puts $report [format "  by kind   internal %.2f, switching %.2f, leakage %.3f mW" \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    puts $report [format "  by group  sequential %.2f, combinational %.2f, clock %.2f, macro %.2f, pad %.2f mW" \
        {*}[lmap group {sequential combinational clock macro pad} { expr {[dict get $groups $group] * 1e3} }]]
}
puts $report [format "  current   %.2f mA on each rail" [expr {$total / $supply * 1e3}]]
puts $report ""
puts $report [format "%-4s %9s %8s %11s %12s  %s" rail worst_mv worst_pct average_mv max_wire_ma "worst pin: instance (cell), layer, x y um"]
foreach rail $rails {
    lassign $rail net_name worst average wire worst_pin master
    lassign $worst_pin inst layer x y
    puts $report [format "%-4s %9.3f %8.3f %11.3f %12.3f  %s (%s), %s, %s %s" $net_name \
        [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] [expr {$average * 1e3}] [expr {$wire * 1e3}] \
        $inst $master $layer $x $y]
}
close $report
