# Checks the spares of a saved stage, run by the layout tool with STAGE set (SPARE_REACH overrides the reach)

source flow/common.tcl
source flow/reports.tcl
read_libraries
read_db $build_dir/$env(STAGE)/$top.odb
set dir [stage_dir $env(STAGE)]
set reach $spare_flop_reach
set file $dir/spare_reach.rpt
if {[info exists env(SPARE_REACH)]} {
    set reach $env(SPARE_REACH)
    set file $dir/spare_reach_${reach}um.rpt
}

set faults {}
set gates 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_gate_* $name]} {
        incr gates
        if {![$inst isDoNotTouch]} { lappend faults "$name is not dont_touch" }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set tied [expr {$net ne "NULL" && [llength [lmap driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set driver } else continue }]]}]
            if {!$tied} { lappend faults "$name/[[$iterm getMTerm] getName] is not on a tie cell" }
        }
    } elseif {[string match spare_flop_* $name]} {
        incr flops
        foreach pin {CLK D SCD SCE RESET_B Q} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { lappend faults "$name/$pin is open" }
        }
    }
}

set beyond [report_spare_reach $reach $file]
set report [open $file a]
puts $report [format "spare gates %d, spare flops %d, wiring faults %d" $gates $flops [llength $faults]]
foreach fault [lrange $faults 0 19] { puts $report "  $fault" }
close $report
if {$beyond || [llength $faults] || !$gates || !$flops} { error "spare check failed, see $file" }
