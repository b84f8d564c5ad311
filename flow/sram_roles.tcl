# SRAM roles: the datapath, ensemble and bank of a macro, found from the diversity registers that drive it

# The register that drives a pin, through buffers and inverters and the select gate in front of A_MEN
proc sram_driving_register {iterm pattern} {
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set inst [$term getInst]
                # The database keeps the brackets of bus bits in names escaped.
                set name [string map {\\ {}} [$inst getName]]
                if {[regexp $pattern $name]} { return $name }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return ""
}

# {datapath D ensemble E bank B} of an SRAM instance; the bank is 0 where an ensemble has one macro.
proc sram_role {inst} {
    set address [sram_driving_register [$inst findITerm {A_ADDR[0]}] {u_datapath\d+\.u_diversity\.g_ensemble\[\d+\]\.address_q}]
    if {![regexp {u_datapath(\d+)\.u_diversity\.g_ensemble\[(\d+)\]} $address -> datapath ensemble]} {
        error "SRAM [$inst getName]: no diversity address register drives A_ADDR\[0\]"
    }
    set enable [sram_driving_register [$inst findITerm A_MEN] {u_datapath\d+\.u_diversity\.g_ensemble\[\d+\]\.enable_q}]
    set pattern [format {u_datapath%d\.u_diversity\.g_ensemble\[%d\]\.enable_q(\[(\d+)\])?} $datapath $ensemble]
    if {![regexp $pattern $enable -> indexed bank]} {
        error "SRAM [$inst getName]: no enable register of datapath $datapath, ensemble $ensemble drives A_MEN"
    }
    if {$bank eq ""} { set bank 0 }
    dict create datapath $datapath ensemble $ensemble bank $bank
}
