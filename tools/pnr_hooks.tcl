# laypnr's own commands and options for the flow's OpenROAD scripts, sourced by flow/common.tcl through PNR_HOOKS

# Repairs leave nets alone that only crosstalk would ask to cut; no limit of ours asks for that, and at a large
# top it cost thousands of buffers and an overflow.
proc hook_after_load {} {
    set_signoff_parts -noise_cures 0
}

# The tree builder spends skew on timing unless it is bounded.
proc hook_cts_options {} {
    list -max_skew $::cts_max_skew
}

# Nets of ports under case analysis get buffer trees too; they would keep all their loads otherwise (RSZ-9702).
proc hook_repair_design_options {} {
    list -case_ports
}

# congestion estimate on a placement
proc hook_congestion {report_file} {
    check_routability -report_file $report_file
}

# opens, dead ends and rings of the routed wiring, as a count
proc hook_wiring_faults {} {
    check_wiring
}
