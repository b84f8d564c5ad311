# tdmd A2: the overlay LLR of an unlocked carrier goes to 0, wired in metal only from the spares that A1 left
#
# The gate stands on the D side of each datapath's demapper overlay register. The carrier's lock bit is picked
# from the four lock registers by the L3 slot (error_slot_q), which is the slot of the symbol whose overlay
# LLR the register loads. Nothing is added, moved or resized, and only nets whose pins change are routed again.

set with_reserves 0
source flow/common.tcl
source flow/reports.tcl
load_stage_scenes a1 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dir [stage_dir a2]

set eco_tag a2
source flow/eco_spares.tcl

proc lock_names {datapath} {
    lmap carrier {0 1 2 3} { string cat u_datapath$datapath.u_estimator.g_update\[$carrier\].lock_q }
}
proc slot_names {datapath prefix} {
    lmap bit {0 1} { string cat u_datapath$datapath.$prefix\[$bit\] }
}
proc overlay_names {datapath} {
    lmap bit {0 1 2 3 4} { string cat u_datapath$datapath.u_demapper.dm_overlay\[$bit\] }
}

# A spare named in the settings, taken off the free list in the form that nearest_free returns
proc named_free {name cells points} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "no spare $name" }
    set cell [[$inst getMaster] getName]
    if {$cell ni $cells || ![dict exists $::free $cell] || $inst ni [dict get $::free $cell]} {
        error "spare $name is no free [join $cells { or }]"
    }
    dict set ::free $cell [lsearch -all -inline -not -exact [dict get $::free $cell] $inst]
    lassign [centre $inst] cx cy
    set distance 0.0
    foreach point $points {
        lassign $point x y
        set distance [expr {$distance + abs($cx - $x) + abs($cy - $y)}]
    }
    list $inst $cell $distance
}

# the clock that reaches a flop's clock pin, through the tree's buffers and gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$driver eq ""} { return none }
        set source [$driver getInst]
        set input [lindex [lmap iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set iterm } else continue
        }] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} { return none }
        set net [$input getNet]
    }
    return none
}

# paths out of the lock and L3 slot registers, and into the overlay register, by datapath
proc report_a2_paths {file title} {
    set report [open $file a]
    puts $report "# $title"
    puts $report [format "%-10s %-44s %9s %9s" datapath paths setup_ns hold_ns]
    foreach datapath {0 1} {
        set lock [get_cells -quiet u_datapath$datapath.u_estimator.g_update*lock_q*]
        set slot [get_cells -quiet u_datapath$datapath.u_strip_loop.error_slot_q*]
        set overlay [get_cells -quiet u_datapath$datapath.u_demapper.dm_overlay*]
        foreach {label selection} [list \
                "out of the lock registers" [list -from $lock] \
                "out of error_slot" [list -from $slot] \
                "into the overlay register" [list -to $overlay] \
                "lock or error_slot to the overlay register" [list -from [concat $lock $slot] -to $overlay]] {
            set figures {}
            foreach {delay scene} {max func_slow min func_fast} {
                set worst ""
                foreach path [find_timing_paths -path_delay $delay {*}$selection -scenes $scene -group_path_count 1] {
                    set slack [to_ns [$path slack]]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                lappend figures [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
            }
            puts $report [format "%-10s %-44s %9s %9s" $datapath $label {*}$figures]
        }
    }
    close $report
}

file delete $dir/paths.rpt
read_spef $build_dir/a1/$top.spef
report_a2_paths $dir/paths.rpt "A1, before the change"

# free spares within reach of each gating point, by kind, and the free spare flops by clock
set reach 150.0
set free_flops [lmap inst [$block getInsts] {
    if {[string match spare_flop_* [$inst getName]] && [string match spare_tie_* [[[$inst findITerm D] getNet] getName]]} { set inst } else continue
}]
set survey [open $dir/spares_free.rpt w]
puts $survey "free spares after A1, within $reach um (Manhattan) of each gating point"
set totals {}
dict for {cell insts} $free { dict set totals $cell [llength $insts] }
puts $survey "whole block: [lsort -stride 2 -index 0 $totals] flops [llength $free_flops]"
foreach datapath {0 1} {
    foreach {point names} [list overlay [overlay_names $datapath] lock [lock_names $datapath] \
            error_slot [slot_names $datapath u_strip_loop.error_slot_q]] {
        lassign [centre_of $names] x y
        set counts {}
        dict for {cell insts} $free {
            set near 0
            foreach inst $insts {
                lassign [centre $inst] cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $reach} { incr near }
            }
            if {$near} { lappend counts [string map {sg13g2_ {}} $cell] $near }
        }
        set flops {}
        foreach inst $free_flops {
            lassign [centre $inst] cx cy
            if {abs($cx - $x) + abs($cy - $y) <= $reach} { dict incr flops [clock_root $inst] }
        }
        puts $survey [format "datapath %d %-10s at %7.1f %7.1f: %s; flops %s" $datapath $point $x $y \
            [lsort -stride 2 -index 0 $counts] [expr {[dict size $flops] ? $flops : "none"}]]
    }
}
set flop_clocks {}
foreach inst $free_flops { dict incr flop_clocks [clock_root $inst] }
puts $survey "free spare flops by clock: $flop_clocks"
close $survey

set_routing_layers -signal $a2_signal_layers -clock $clock_layers
global_route -start_incremental

# spares that the settings give to the scan inputs of some overlay registers, none by default
if {![info exists a2_scan_spares]} { set a2_scan_spares {} }

# the carrier's lock bit by error_slot, and the gate in front of each overlay register
# The slot register's Q already carries L3's tightest paths, so its new loads hang on a spare buffer beside it,
# and the wire to the lock muxes loads only that buffer. The muxes stand by the lock registers.
set selects {}
foreach datapath {0 1} {
    set lock_anchor [centre_of [lock_names $datapath]]
    set locks [lmap name [lock_names $datapath] { q_net $name }]
    lassign [slot_names $datapath u_strip_loop.error_slot_q] slot_low slot_high
    set select_low [gate sg13g2_buf_2 [centre [register $slot_low]] d${datapath}_slot_0 [list A [q_net $slot_low]]]
    set select_high [gate sg13g2_buf_2 [centre [register $slot_high]] d${datapath}_slot_1 [list A [q_net $slot_high]]]
    set lock_low [gate sg13g2_mux2_1 $lock_anchor d${datapath}_lock_1_0 \
        [list A0 [lindex $locks 0] A1 [lindex $locks 1] S $select_low]]
    set lock_high [gate sg13g2_mux2_1 $lock_anchor d${datapath}_lock_3_2 \
        [list A0 [lindex $locks 2] A1 [lindex $locks 3] S $select_low]]
    set lock_now [gate sg13g2_mux2_1 $lock_anchor d${datapath}_lock_now \
        [list A0 $lock_low A1 $lock_high S $select_high]]
    lappend selects [list $datapath [lrange $used end-2 end]]

    # The gate is each overlay register's own scan multiplexer, so that the LLR's path to D, the tightest of the
    # demapper, takes no spare and no detour. Outside shift an unlocked carrier raises the scan enable and the
    # register loads its scan input, which an AND holds at 0 while scan_en is low; in shift both pins see
    # scan_en as before. An AND is an and2, or a mux2 whose A0 keeps its tie low, whichever adds the least wire,
    # unless the settings name the spare for that register.
    set flops {}
    set flop_names {}
    foreach name [overlay_names $datapath] {
        foreach flop [register_all $name] {
            lappend flops $flop
            lappend flop_names $name
        }
    }
    set overlay_anchor [centre_of [overlay_names $datapath]]
    set unlocked [gate sg13g2_inv_1 $overlay_anchor d${datapath}_unlocked [list A $lock_now]]
    # scan_en for the OR and the ANDs, through a spare buffer where its leaf has no room for them
    set enable_net [[[lindex $flops 0] findITerm SCE] getNet]
    set leaving [llength [lmap flop $flops { if {[[$flop findITerm SCE] getNet] eq $enable_net} { set flop } else continue }]]
    set scan_enable $enable_net
    if {[load_count $enable_net] - $leaving + 1 + [llength $flops] > 8} {
        set scan_enable [gate sg13g2_buf_2 $overlay_anchor d${datapath}_scan_enable [list A $enable_net]]
    }
    set load_zero [gate sg13g2_or2_1 $overlay_anchor d${datapath}_overlay_zero [list A $scan_enable B $unlocked]]
    foreach flop $flops name $flop_names {
        set scan_pin [$flop findITerm SCD]
        set scan_net [$scan_pin getNet]
        set enable_pin [$flop findITerm SCE]
        set driver [lindex [lmap iterm [$scan_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set points [list [centre $flop]]
        if {$driver ne ""} { lappend points [centre [$driver getInst]] }
        if {[dict exists $a2_scan_spares $name]} {
            set spare [named_free [dict get $a2_scan_spares $name] {sg13g2_and2_1 sg13g2_mux2_1} $points]
        } else {
            set spare [nearest_free {sg13g2_and2_1 sg13g2_mux2_1} $points]
        }
        if {$spare eq ""} { error "no free and2 or mux2 spare left for [$flop getName]" }
        set bit [string trimright [lindex [split $name \[] end] \]]
        set pins [expr {[lindex $spare 1] eq "sg13g2_and2_1" ? [list A $scan_net B $scan_enable] : [list A1 $scan_net S $scan_enable]}]
        reconnect $scan_pin [wire_spare $spare d${datapath}_overlay_scan_$bit $pins]
        reconnect $enable_pin $load_zero
    }
}

# Sign-off holds every net to the fanout limit of eight, and the new loads must not break it.
foreach net [lsort -unique $touched] {
    if {[load_count $net] > 8} { error "[$net getName] drives [load_count $net] loads after the change, over eight" }
}
write_verilog $dir/${top}_unrouted.v

# A copy whose lock select is dm_slot, the slot a cycle ahead, for the proof that must fail; the netlist is put
# back before routing.
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
set restore {}
foreach entry $selects {
    lassign $entry datapath spares
    lassign [slot_names $datapath u_demapper.dm_slot] ahead_low ahead_high
    foreach spare $spares {
        set pin [[$block findInst [lindex $spare 0]] findITerm S]
        lappend restore $pin [$pin getNet]
        set function [lindex $spare 2]
        rewire $pin [[[register [expr {[string match *lock_now $function] ? $ahead_high : $ahead_low}]] findITerm Q] getNet]
    }
}
write_verilog $dir/${top}_dm_slot.v
foreach {pin net} $restore { rewire $pin $net }

# route the touched nets again
# Nets that were there before keep their wires. The router joins their new pins and takes off what led to pins
# that left them, so their wiring on Metal4 and Metal5 stays as in A1, and each of those layers is one mask fewer
# to buy. With the wires destroyed, as in A1's ECO, Metal4, Via3, Via4 and Metal5 all changed (run r28).
set touched [lsort -unique $touched]
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -output_drc $dir/drc.rpt -or_seed $route_seed -verbose 1
set antenna_violations [check_antennas -report_file $dir/antenna.rpt]
global_connect

# opens and dead ends of the kept and new wiring, where the tool has a command for it
set wiring_faults [hook wiring_faults]
if {$wiring_faults eq ""} {
    set wiring_faults "not checked, no command for it"
} elseif {$wiring_faults > 0} {
    error "$wiring_faults wiring faults after the change"
}

set drc_file [open $dir/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set summary [open $dir/route_summary.rpt w]
puts $summary "nets routed again        [llength $touched]"
puts $summary "router violations        $drc_violations"
puts $summary "antenna violations       $antenna_violations"
puts $summary "wiring faults            $wiring_faults"
close $summary
set listing [open $dir/nets_routed.txt w]
foreach net $touched { puts $listing [$net getName] }
close $listing

write_spares_used $dir/spares_used.tsv
puts [format "a2: %d spares used, %d nets routed again" [llength $used] [llength $touched]]

save_stage a2

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$top.spef
read_spef $dir/$top.spef
report_a2_paths $dir/paths.rpt "A2, after the change, routed and extracted"
report_stage a2
report_scene_slack $dir/slack.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 > $dir/hold_ends.rpt
report_clock_tree $dir/clock_skew.rpt
