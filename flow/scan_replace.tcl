# Swap every flop for its scan twin. The scan pins stay open here and are wired when the chains are stitched.

set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} continue
    set scan_master [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
    if {$status ne "NONE"} {
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    incr swapped
}

# every flop must now have a scan twin
set plain [lmap inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name]} { $inst getName } else continue
}]
if {[llength $plain]} { error "flops left without a scan twin: [lrange $plain 0 9]" }
puts "scan_replace: $swapped flops swapped to scan flops"
