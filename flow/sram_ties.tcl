# SRAM ties: one tie cell for up to eight constant SRAM pins
# Each SRAM holds about a hundred pins at a constant (the byte mask, the BIST port, A_DLY). Repair gives every
# such pin a tie cell of its own, 891 cells and 0.7% of the rows in all. We join the ties of neighbouring pins,
# eight pins to a tie as the fanout limit allows, and keep repair off the joined nets.

set block [ord::get_db_block]
set tie_groups 0
set ties_removed 0

proc pin_x {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    return $x
}

set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
foreach sram $srams {

    # pins that a tie cell drives alone, by tie kind
    set tied [dict create]
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set terms [$net getITerms]
        set drivers [lmap term $terms { if {[$term isOutputSignal]} { set term } else continue }]
        if {[llength $terms] != 2 || [llength $drivers] != 1 || [$net getBTerms] ne ""} continue
        set tie [[lindex $drivers 0] getInst]
        set kind [[$tie getMaster] getName]
        if {![string match sg13g2_tie* $kind]} continue
        dict lappend tied $kind [list [pin_x $iterm] $iterm $tie]
    }

    # runs of eight pins along the edge share the tie of the first
    dict for {kind pins} $tied {
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            lassign [lindex $group 0] x kept_pin kept_tie
            set kept_net [$kept_pin getNet]
            set sum_x 0
            foreach entry $group { set sum_x [expr {$sum_x + [lindex $entry 0]}] }
            foreach entry [lrange $group 1 end] {
                lassign $entry x iterm tie
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $kept_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
                incr ties_removed
            }
            lassign [$kept_pin getAvgXY] found pin_x pin_y
            $kept_tie setLocation [expr {round($sum_x / [llength $group])}] $pin_y
            $kept_tie setPlacementStatus PLACED
            $kept_net setDoNotTouch 1
            incr tie_groups
        }
    }
}
puts "sram ties: $tie_groups tie cells for the SRAMs' constant pins, $ties_removed removed"
