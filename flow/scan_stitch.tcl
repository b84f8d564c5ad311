# Stitch the scan flops into chains by location, after global placement.
# Chains never mix clocks, and none ends on the first stage of a synchronizer.

set block [ord::get_db_block]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
}

# An input port's net as the logic sees it, behind its port buffer where it has one.
proc logic_net {name} {
    set net [port_net $name]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# A port buffer for a scan port that has none, placed by the port for legalization to settle.
proc port_buffer {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set label [string map {\[ _ \] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${label}_buffer]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${label}_port]
    return [list $buffer $net]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
    global clock_source_of
    set key [$net getName]
    if {[info exists clock_source_of($key)]} { return $clock_source_of($key) }
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    if {$source eq ""} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set inputs [lmap iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue }]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL"} { set inputs [list $clock_pin] }
            if {[llength $inputs] == 1} { set source [clock_source [[lindex $inputs 0] getNet]] }
        }
    }
    set clock_source_of($key) $source
    return $source
}

# The flops, ports and constants in the fan-in cone of a net, up to a bound on the cells walked.
proc fan_in_sources {net} {
    set sources {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] && [dict size $seen] < 2000} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] { lappend sources [list port [$bterm getName]] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} { lappend sources [list constant $master]; continue }
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} { lappend sources [list cell [$inst getName]]; continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    return $sources
}

# flops by clock
set scan_en_net [logic_net scan_en]
set flops {}
foreach inst [$block getInsts] {
    set scan_pin [$inst findITerm SCE]
    if {$scan_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        # clock gates pass the clock while scan_en is high
        $scan_pin disconnect
        $scan_pin connect $scan_en_net
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk_dmd pclk}} { error "flop [$inst getName] is clocked from '$clock'" }
    dict lappend flops $clock $inst
    set domain_of([$inst getName]) $clock
}

# First stages of synchronizers take their data from a flop of the other clock, an asynchronous port or a constant.
proc first_stage {inst} {
    global domain_of scan_async_ports
    set own $domain_of([$inst getName])
    foreach source [fan_in_sources [[$inst findITerm D] getNet]] {
        lassign $source kind name
        switch $kind {
            constant { return 1 }
            port { if {$name in $scan_async_ports} { return 1 } }
            cell { if {[info exists domain_of($name)] && $domain_of($name) ne $own} { return 1 } }
        }
    }
    return 0
}

# Order a clock's flops as a snake over horizontal strips and cut it into equal chains.
proc order_by_location {insts strip_height} {
    set dbu [[ord::get_db_block] getDefUnits]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / ($strip_height * $dbu))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set chain_plan [list clk_dmd $scan_chains_dmd pclk $scan_chains_apb]
set chains {}
foreach {clock count} $chain_plan {
    if {![dict exists $flops $clock]} { error "no flops on $clock" }
    set ordered [order_by_location [dict get $flops $clock] $scan_strip_height]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]

        # never end on a first stage: move the nearest other flop to the tail
        if {[first_stage [lindex $chain end]]} {
            for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
                if {![first_stage [lindex $chain $index]]} break
            }
            if {$index < 0} { error "chain $part of $clock holds only synchronizer first stages" }
            set tail [lindex $chain $index]
            set chain [concat [lreplace $chain $index $index] [list $tail]]
        }
        lappend chains [list $clock $chain]
    }
}

# wiring
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $build_dir/place/scan_chains.txt w]
puts $report "chain clock length first last"
set index 0
foreach entry $chains {
    lassign $entry clock chain
    set previous [logic_net "scan_in\[$index\]"]
    if {$previous eq [port_net "scan_in\[$index\]"]} {
        lassign [port_buffer "scan_in\[$index\]"] buffer net
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
        set previous $net
    }
    foreach inst $chain {
        [$inst findITerm SCE] connect $scan_en_net
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The scan output port is driven by a tie, through a port buffer or straight, until now.
    set out_net [port_net "scan_out\[$index\]"]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
        $bterm disconnect
        lassign [port_buffer "scan_out\[$index\]"] buffer net
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $net
        $bterm connect $net
        # After remove_buffers the port's net can be the constant net of other pins; it then gets a name of its own.
        if {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] <= 1} {
            if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
            odb::dbNet_destroy $out_net
        } elseif {[$out_net getName] eq "scan_out\[$index\]"} {
            $out_net rename "scan_tie_$index"
        }
    }
    puts $report [format "%d %s %d %s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

# ties and nets left without readers
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
puts "scan_stitch: [llength $chains] chains"
