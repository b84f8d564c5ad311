# tdmd A1: the erasure gate and the lock-loss flags, wired from A0's spare cells in metal only
#
# No cell is added, moved or resized. Each gate of the change takes the nearest unused spare of its kind to the
# registers that it serves, its inputs come off the spare ties, and only the nets whose pins changed are routed
# again.

set with_reserves 0
source flow/common.tcl
source flow/reports.tcl
load_stage_scenes route 1
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set dir [stage_dir a1]
set_routing_layers -signal $signal_layers -clock $clock_layers

set eco_tag a1
source flow/eco_spares.tcl

# An input port's net as the logic sees it, after its input buffer.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match "*buf*" [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
        }
    }
    return $net
}

# The net that an output port's buffer reads.
proc output_source {name} {
    set net [[$::block findBTerm $name] getNet]
    set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    [$driver getInst] findITerm A
}

# A spare flop keeps its clock and scan pins; its data and reset come off the ties.
set free_flops [lmap inst [$block getInsts] {
    if {[string match spare_flop_* [$inst getName]]} { set inst } else continue
}]

# The APB registers' reset comes down a buffer tree whose leaves already drive up to eight pins, the fanout
# limit, so each flag flop takes the nearest leaf that still has room.
proc reset_net {inst} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e9
    foreach name [dict keys $::registers] {
        if {![string match u_regs.* $name]} continue
        set net [[[register $name] findITerm RESET_B] getNet]
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
        if {$loads >= 8} continue
        lassign [centre [register $name]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of the APB reset tree has room for [$inst getName]" }
    return $best
}

proc flop {anchor function data} {
    lassign $anchor x y
    set clock_net [[$::block findBTerm pclk] getNet]
    set best ""
    set best_distance 1e9
    foreach inst $::free_flops {
        if {![string match *pclk* [[[$inst findITerm CLK] getNet] getName]]} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free pclk spare flop left for $function" }
    set ::free_flops [lsearch -all -inline -not -exact $::free_flops $best]
    reconnect [$best findITerm D] $data
    reconnect [$best findITerm RESET_B] [reset_net $best]
    lappend ::used [list [$best getName] [[$best getMaster] getName] $function {*}[centre $best] $best_distance]
    [$best findITerm Q] getNet
}

global_route -start_incremental

# erasure: error_q loads 0 while |yI| < 512 or |yQ| < 512
# A component is small when bits 13 to 9 are all 0, or all 1 with any of bits 8 to 0 set, so that -512
# counts as 512. The compares sit by the derotated registers and the ANDs by the error registers.
foreach datapath {0 1} {
    set loop u_datapath$datapath
    set derotated_names {}
    foreach part {i q} {
        for {set bit 0} {$bit < 14} {incr bit} { lappend derotated_names $loop.u_derotator.derotated_${part}_q\[$bit\] }
    }
    set compare_anchor [centre_of $derotated_names]
    set error_names {}
    for {set bit 0} {$bit < 16} {incr bit} { lappend error_names $loop.u_strip_loop.error_q\[$bit\] }
    set error_anchor [centre_of $error_names]

    set large {}
    foreach part {i q} {
        set x {}
        for {set bit 0} {$bit < 14} {incr bit} { lappend x [q_net $loop.u_derotator.derotated_${part}_q\[$bit\] [expr {$bit >= 9 ? 2 : 1}]] }
        set tag d${datapath}$part
        set high_a [gate sg13g2_nor2_1 $compare_anchor ${tag}_zero_13_12 [list A [lindex $x 13] B [lindex $x 12]]]
        set high_b [gate sg13g2_nor2_1 $compare_anchor ${tag}_zero_11_10 [list A [lindex $x 11] B [lindex $x 10]]]
        set high_any [gate sg13g2_nand2_1 $compare_anchor ${tag}_any_13_10 [list A $high_a B $high_b]]
        set zero [gate sg13g2_nor2_1 $compare_anchor ${tag}_zero_13_9 [list A $high_any B [lindex $x 9]]]
        set ones_a [gate sg13g2_nand2_1 $compare_anchor ${tag}_ones_13_12 [list A [lindex $x 13] B [lindex $x 12]]]
        set ones_b [gate sg13g2_nand2_1 $compare_anchor ${tag}_ones_11_10 [list A [lindex $x 11] B [lindex $x 10]]]
        set ones_c [gate sg13g2_nor2_1 $compare_anchor ${tag}_ones_13_10 [list A $ones_a B $ones_b]]
        set ones [gate sg13g2_and2_1 $compare_anchor ${tag}_ones_13_9 [list A $ones_c B [lindex $x 9]]]
        set low {}
        foreach {first second} {0 1 2 3 4 5 6 7} {
            lappend low [gate sg13g2_nor2_1 $compare_anchor ${tag}_zero_${second}_$first [list A [lindex $x $first] B [lindex $x $second]]]
        }
        set low_a [gate sg13g2_nand2_1 $compare_anchor ${tag}_any_3_0 [list A [lindex $low 0] B [lindex $low 1]]]
        set low_b [gate sg13g2_nand2_1 $compare_anchor ${tag}_any_7_4 [list A [lindex $low 2] B [lindex $low 3]]]
        set low_c [gate sg13g2_or2_1 $compare_anchor ${tag}_any_7_0 [list A $low_a B $low_b]]
        set low_any [gate sg13g2_or2_1 $compare_anchor ${tag}_any_8_0 [list A $low_c B [lindex $x 8]]]
        lappend large [gate sg13g2_a21oi_1 $compare_anchor ${tag}_large [list A1 $ones A2 $low_any B1 $zero]]
    }

    # Each keep net loads eight ANDs, as the fanout limit allows.
    set keep_low [gate sg13g2_and2_1 $error_anchor d${datapath}_keep_7_0 [list A [lindex $large 0] B [lindex $large 1]]]
    set keep_high [gate sg13g2_and2_1 $error_anchor d${datapath}_keep_15_8 [list A [lindex $large 0] B [lindex $large 1]]]
    for {set bit 0} {$bit < 16} {incr bit} {
        set data [[register $loop.u_strip_loop.error_q\[$bit\]] findITerm D]
        set error_next [$data getNet]
        set keep [expr {$bit < 8 ? $keep_low : $keep_high}]
        set gated [gate sg13g2_and2_1 [centre [register $loop.u_strip_loop.error_q\[$bit\]]] d${datapath}_error_$bit \
            [list A $error_next B $keep]]
        reconnect $data $gated
    }
}

# The erasure has its own proof, so its netlist is written before the flags go in. Nothing is routed yet, and
# the proof needs none.
write_verilog $dir/${top}_erasure.v

# lock-loss flags on pclk, set on a fall of STATUS.lock_k and cleared by a write of 1 to STATUS
set control_anchor [centre_of [lmap name [dict keys $registers] { if {[string match u_regs.* $name]} { set name } else continue }]]
set address {}
for {set bit 0} {$bit < 12} {incr bit} { lappend address [port_net paddr\[$bit\]] }

# word 0x008: paddr[5] set, the rest of paddr[11:2] clear
set address_a [gate sg13g2_nor2_1 $control_anchor status_zero_11_10 [list A [lindex $address 11] B [lindex $address 10]]]
set address_b [gate sg13g2_nor2_1 $control_anchor status_zero_9_8 [list A [lindex $address 9] B [lindex $address 8]]]
set address_c [gate sg13g2_nor2_1 $control_anchor status_zero_7_6 [list A [lindex $address 7] B [lindex $address 6]]]
set address_d [gate sg13g2_nor2_1 $control_anchor status_zero_4_3 [list A [lindex $address 4] B [lindex $address 3]]]
set address_e [gate sg13g2_nand2_1 $control_anchor status_any_11_8 [list A $address_a B $address_b]]
set address_f [gate sg13g2_nand2_1 $control_anchor status_any_7_3 [list A $address_c B $address_d]]
set address_g [gate sg13g2_nor2_1 $control_anchor status_zero_11_3 [list A $address_e B $address_f]]
set address_h [gate sg13g2_nand2_1 $control_anchor status_not_5 [list A $address_g B [lindex $address 5]]]
set status_hit [gate sg13g2_nor2_1 $control_anchor status_hit [list A $address_h B [lindex $address 2]]]
set status_miss [gate sg13g2_inv_1 $control_anchor status_miss [list A $status_hit]]

# strobes of a completed access
set pready_pin [output_source pready]
set access [gate sg13g2_and2_1 $control_anchor access [list A [port_net psel] B [port_net penable]]]
set done [gate sg13g2_and2_1 $control_anchor done [list A $access B [$pready_pin getNet]]]
set write_done [gate sg13g2_and2_1 $control_anchor write_done [list A $done B [port_net pwrite]]]
set status_write [gate sg13g2_and2_1 $control_anchor status_write [list A $write_done B $status_hit]]
set read [gate sg13g2_inv_1 $control_anchor read [list A [port_net pwrite]]]
set read_done [gate sg13g2_and2_1 $control_anchor read_done [list A $done B $read]]
set status_read [gate sg13g2_and2_1 $control_anchor status_read [list A $read_done B $status_hit]]

foreach datapath {0 1} bit {5 7} {
    set lock [q_net u_cdc.u_status_sync.stage2\[$datapath\]]
    set clear [gate sg13g2_and2_1 $control_anchor lost${datapath}_clear [list A $status_write B [port_net pwdata\[$bit\]]]]
    set last [flop $control_anchor lock${datapath}_last $lock]
    set falling_lock [gate sg13g2_inv_1 $control_anchor lock${datapath}_low [list A $lock]]
    set fall [gate sg13g2_and2_1 $control_anchor lock${datapath}_fall [list A $last B $falling_lock]]
    set kept [gate sg13g2_inv_1 $control_anchor lost${datapath}_no_clear [list A $clear]]
    set next_net [odb::dbNet_create $block a1_[incr net_count]_lost${datapath}_next]
    set lost [flop $control_anchor lost$datapath $next_net]
    set hold [gate sg13g2_and2_1 $control_anchor lost${datapath}_hold [list A $lost B $kept]]
    gate sg13g2_or2_1 $control_anchor lost${datapath}_next [list A $fall B $hold] $next_net

    # read-back on prdata[bit], beside the CARRIER data that the bit already carries
    set read_pin [output_source prdata\[$bit\]]
    set read_old [$read_pin getNet]
    set shown [gate sg13g2_and2_1 $control_anchor lost${datapath}_read [list A $status_read B $lost]]
    reconnect $read_pin [gate sg13g2_or2_1 $control_anchor prdata_$bit [list A $read_old B $shown]]
}

# A write of STATUS is legal in A1.
set error_pin [output_source pslverr]
set error_old [$error_pin getNet]
reconnect $error_pin [gate sg13g2_and2_1 $control_anchor pslverr [list A $error_old B $status_miss]]

# Sign-off holds every net to the fanout limit of eight, and the new loads must not break it.
foreach net [lsort -unique $touched] {
    if {[load_count $net] > 8} { error "[$net getName] drives [load_count $net] loads after the change, over eight" }
}

# route the touched nets again
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
detailed_route -output_drc $dir/drc.rpt -or_seed $route_seed -verbose 1
set antenna_violations [check_antennas -report_file $dir/antenna.rpt]
global_connect

set drc_file [open $dir/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
set summary [open $dir/route_summary.rpt w]
puts $summary "nets routed again        [llength $touched]"
puts $summary "router violations        $drc_violations"
puts $summary "antenna violations       $antenna_violations"
close $summary

write_spares_used $dir/spares_used.tsv
puts [format "a1: %d spares used, %d nets routed again" [llength $used] [llength $touched]]

save_stage a1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/$top.spef
read_spef $dir/$top.spef
report_stage a1
report_scene_slack $dir/slack.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 > $dir/hold_ends.rpt
report_clock_tree $dir/clock_skew.rpt
