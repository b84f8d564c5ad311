# Gate-on-D trial: the nearest free spare AND2 or MUX2 put in front of the worst register endpoints of each tight path group

foreach name {TRIAL_DB TRIAL_DIR DMD_PERIOD TRIAL_GATE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set trial_db $::env(TRIAL_DB)
set dir $::env(TRIAL_DIR)
set gate_kind $::env(TRIAL_GATE)
set samples [expr {[info exists ::env(TRIAL_SAMPLES)] ? $::env(TRIAL_SAMPLES) : 4}]
set endpoint_patterns [expr {[info exists ::env(TRIAL_ENDPOINTS)] ? $::env(TRIAL_ENDPOINTS) : "*"}]
set gate_cells {and2 sg13g2_and2_1 mux2 sg13g2_mux2_1}
if {![dict exists $gate_cells $gate_kind]} { error "TRIAL_GATE is and2 or mux2, not $gate_kind" }
set gate_cell [dict get $gate_cells $gate_kind]
if {![string is integer -strict $samples] || $samples < 1} { error "TRIAL_SAMPLES must be a positive count, not $samples" }
set trial_spef [file rootname $trial_db].spef
foreach file [list $trial_db $trial_spef] {
    if {![file readable $file]} { error "no file $file" }
}
file mkdir $dir

set with_reserves 0
source flow/common.tcl
source flow/reports.tcl
set threads 4
set group_limit 0.5

# database, both corners, func at the given period
set ::clock_tree_built 1
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $trial_db
read_sdc -mode func $func_sdc
set_mode func
set_propagated_clock [all_clocks]
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
source $platform_dir/setRC.tcl
set_thread_count $threads
hook after_load
read_spef $trial_spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set period [get_property [get_clocks clk_dmd] period]
if {abs($period - $::env(DMD_PERIOD)) > 1e-6} { error "clk_dmd has $period ns, not DMD_PERIOD $::env(DMD_PERIOD)" }

# path groups, as the path group report defines them
# The list is read from that script's text, so that the trial follows any change to the groups.
set group_script scripts/path_groups.tcl
set source_file [open $group_script]
set text ""
set groups {}
foreach line [split [read $source_file] \n] {
    if {$text eq "" && ![regexp {^set groups \{} $line]} continue
    append text $line \n
    if {[info complete $text]} {
        set groups [lindex $text 2]
        break
    }
}
close $source_file
if {![llength $groups]} { error "no path groups found in $group_script" }
foreach group $groups {
    if {[llength $group] != 4} { error "path group entry not understood: $group" }
}

proc group_of {start end} {
    foreach group $::groups {
        lassign $group name start_pattern end_pattern
        if {[string match $start_pattern $start] && [string match $end_pattern $end]} { return $name }
    }
    return other
}

proc pin_slack {pin delay scene {through ""}} {
    set options [list -path_delay $delay -to $pin -scenes $scene -group_path_count 1]
    if {$through ne ""} { lappend options -through $through }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# setup endpoints of clk_dmd at the slow corner, by group
set endpoints {}
set group_worst {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_name $clock] ne "clk_dmd"} continue
    set pin [get_property $path endpoint]
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set group [group_of $start [get_full_name $pin]]
    if {![dict exists $group_worst $group] || $slack < [dict get $group_worst $group]} { dict set group_worst $group $slack }
    lappend endpoints [list $slack $group $pin $start]
}
if {![llength $endpoints]} { error "no setup endpoint of clk_dmd at the slow corner" }
set endpoints [lsort -real -index 0 $endpoints]
set tight [lmap group [dict keys $group_worst] { if {[dict get $group_worst $group] < $group_limit} { set group } else continue }]
if {![llength $tight]} { error "no path group under $group_limit ns at $period ns" }

# Samples are register D pins. SRAM pins, clock gates and other pins of a flop are passed over.
set chosen {}
foreach entry $endpoints {
    lassign $entry slack group pin start
    if {$group ni $tight || [dict exists $chosen $group] && [llength [dict get $chosen $group]] >= $samples} continue
    set name [get_full_name $pin]
    if {![matches_any $endpoint_patterns $name]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL" || [string match sg13g2_slgcp* $master]
            || [[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    dict lappend chosen $group [list $pin $iterm $slack $start [pin_slack $pin min func_fast]]
}
if {![dict size $chosen]} { error "no register endpoint in the groups under $group_limit ns matches TRIAL_ENDPOINTS $endpoint_patterns" }
set before_setup [sta::worst_slack -max -scene func_slow]
set before_hold [sta::worst_slack -min -scene func_fast]

# the change
set eco_tag trial_$gate_kind
source flow/eco_spares.tcl
set_routing_layers -signal $a2_signal_layers -clock $clock_layers
global_route -start_incremental

# Static timing takes a tie cell for a constant, and a low tie on the AND2's other input would block its A to X
# arc, so that input goes to a spare tie-high net with room. The MUX2 keeps S and A1 on their low ties, which
# selects A0.
set high_ties {}
foreach inst [$block getInsts] {
    if {[string match spare_tie_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tiehi"} {
        lappend high_ties $inst [[$inst findITerm L_HI] getNet]
    }
}
proc nearest_high {point} {
    lassign $point x y
    set best ""
    set best_distance 1e9
    foreach {tie net} $::high_ties {
        if {[load_count $net] >= 8} continue
        lassign [centre $tie] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} { lassign [list $net $distance [$tie getName]] best best_distance best_tie }
    }
    if {$best eq ""} { error "no spare tie-high net with room left" }
    list $best $best_tie $best_distance
}

set rows {}
foreach group $tight {
    if {![dict exists $chosen $group]} continue
    foreach sample [dict get $chosen $group] {
        lassign $sample pin iterm slack start hold
        set register [$iterm getInst]
        set spare [nearest_free [list $gate_cell] [list [centre $register]]]
        if {$spare eq ""} { error "no free $gate_cell left for [get_full_name $pin]" }
        set data [$iterm getNet]
        if {$data eq "NULL"} { error "[get_full_name $pin] has no net" }
        set tie "-"
        set tie_distance 0.0
        if {$gate_kind eq "and2"} {
            lassign [nearest_high [centre [lindex $spare 0]]] high tie tie_distance
            set pins [list A $data B $high]
        } else {
            set pins [list A0 $data]
        }
        set output [wire_spare $spare d[llength $rows] $pins]
        reconnect $iterm $output
        lappend rows [list $group $pin [[lindex $spare 0] getName] [lindex $spare 2] $tie $tie_distance $slack $hold $start]
    }
}

foreach net [lsort -unique $touched] {
    if {[load_count $net] > 8} { error "[$net getName] drives [load_count $net] loads after the change, over eight" }
}

# route the touched nets again, keeping the wires they have
set touched [lsort -unique $touched]
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -output_drc $dir/drc.rpt -or_seed $route_seed -verbose 1
set antenna_violations [check_antennas -report_file $dir/antenna.rpt]
global_connect
set wiring_faults [hook wiring_faults]
if {$wiring_faults eq ""} { set wiring_faults "not checked" }
set drc_file [open $dir/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
write_db $dir/$top.odb
write_spares_used $dir/spares_used.tsv

# timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$top.spef
read_spef $dir/$top.spef

set report_file $dir/trial.rpt
set report [open $report_file w]
puts $report "gate-on-D trial with spare $gate_cell, clk_dmd at $period ns, on $trial_db"
puts $report "setup at func_slow, hold at func_fast, extracted wires before and after; signal layers $a2_signal_layers"
puts $report [expr {$gate_kind eq "and2" ? "data on A, B on the nearest spare tie-high net with room" : "data on A0, S and A1 left on their low ties"}]
puts $report ""
puts $report "# samples"
puts $report [format "%-16s %-56s %-16s %8s %-14s %8s %9s %9s %9s %9s %9s" \
    group endpoint spare dist_um tie tie_um setup_ns after_ns lost_ns hold_ns hold_after]
set table [open $dir/samples.tsv w]
puts $table [join {group endpoint spare distance_um tie tie_distance_um setup_before_ns setup_after_ns lost_ns hold_before_ns hold_after_ns startpoint} \t]
set group_figures {}
set fit {}
foreach row $rows {
    lassign $row group pin spare distance tie tie_distance slack hold start
    set through [get_pins $spare/X]
    set after [pin_slack $pin max func_slow $through]
    set hold_after [pin_slack $pin min func_fast $through]
    if {$after eq "" || $hold_after eq ""} { error "no timed path through $spare to [get_full_name $pin]" }
    set lost [expr {$slack - $after}]
    puts $report [format "%-16s %-56s %-16s %8.1f %-14s %8.1f %9.3f %9.3f %9.3f %9.3f %9.3f" \
        [string map {" " _} $group] [get_full_name $pin] $spare $distance $tie $tie_distance $slack $after $lost $hold $hold_after]
    puts $table [join [list $group [get_full_name $pin] $spare [format %.1f $distance] $tie [format %.1f $tie_distance] \
        [format %.3f $slack] [format %.3f $after] [format %.3f $lost] [format %.3f $hold] [format %.3f $hold_after] $start] \t]
    if {![dict exists $group_figures $group]} { dict set group_figures $group [list 0 -1e9 1e9 1e9 0.0] }
    lassign [dict get $group_figures $group] count worst_lost worst_after worst_hold far
    dict set group_figures $group [list [incr count] [expr {max($worst_lost, $lost)}] [expr {min($worst_after, $after)}] \
        [expr {min($worst_hold, $hold_after)}] [expr {max($far, $distance)}]]
    lappend fit $distance $lost
}
close $table

puts $report ""
puts $report "# groups"
puts $report [format "%-22s %9s %7s %9s %9s %9s %9s" group worst_ns samples far_um lost_ns after_ns hold_ns]
foreach group $tight {
    if {![dict exists $group_figures $group]} {
        puts $report [format "%-22s %9.3f %7d  no register endpoint" $group [dict get $group_worst $group] 0]
        continue
    }
    lassign [dict get $group_figures $group] count worst_lost worst_after worst_hold far
    puts $report [format "%-22s %9.3f %7d %9.1f %9.3f %9.3f %9.3f" $group [dict get $group_worst $group] $count $far $worst_lost $worst_after $worst_hold]
}

# loss against distance, least squares over every sample
puts $report ""
puts $report "# loss by distance"
set count [expr {[llength $fit] / 2}]
set sum_x 0.0
set sum_y 0.0
set sum_xx 0.0
set sum_xy 0.0
foreach {x y} $fit {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
}
set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
if {$count < 2 || $spread <= 0} {
    puts $report "samples $count, too few distances for a fit"
} else {
    set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $spread}]
    set intercept [expr {($sum_y - $slope * $sum_x) / $count}]
    puts $report [format "samples %d, lost_ns = %.3f + %.3f per 100 um of register-to-spare distance" $count $intercept [expr {$slope * 100}]]
}

puts $report ""
puts $report "# router"
puts $report "spares used              [llength $used]"
puts $report "nets routed again        [llength $touched]"
puts $report "router violations        $drc_violations"
puts $report "antenna violations       $antenna_violations"
puts $report "wiring faults            $wiring_faults"
puts $report ""
puts $report "# design"
puts $report [format "func_slow setup wns      %.3f -> %.3f" $before_setup [sta::worst_slack -max -scene func_slow]]
puts $report [format "func_fast hold wns       %.3f -> %.3f" $before_hold [sta::worst_slack -min -scene func_fast]]
close $report

set report [open $report_file]
set written [read $report]
close $report
foreach section {samples groups {loss by distance} router design} {
    if {![regexp -line "^# $section\$" $written]} { error "$report_file has no $section section" }
}
if {[llength $rows] == 0} { error "$report_file lists no sample" }
if {$drc_violations} { error "$drc_violations router violations after the change, see $dir/drc.rpt" }
if {$wiring_faults ne "not checked" && $wiring_faults > 0} { error "$wiring_faults wiring faults after the change" }
puts "trial $gate_kind: [llength $rows] samples, $drc_violations router violations, report $report_file"
