if {$::env(PLACE_STEP) eq "global"} {
    # GLOBAL PLACEMENT
    # A target density of 0.6 leaves room in every bin for the clock tree, hold buffers and later
    # repairs, and the padding keeps pin access open between neighbours.
    global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
    return
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set report_dir [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $report_dir
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [file join $report_dir 5_place_setup.txt]
report_checks -corner fast -path_delay min -group_path_count 20 > [file join $report_dir 5_place_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 5_place_drv.txt]
