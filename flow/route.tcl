set report_dir [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $report_dir

# Signals stay on M2 to M7, and the leaves of the clock tree with them. M8 and M9 carry the supply
# straps alone.
set_routing_layers -signal M2-M7 -clock M4-M7

if {$::env(ROUTE_STEP) eq "global"} {
    # ROUTING CAPACITY
    # With the x pair's controllers at their channel mouth, the tightest places are the mouths of the
    # r and p channels, where each pair's read and write data run along the macro edges on M3, M5 and
    # M7. Holding back 20% of every layer keeps them at 93 to 94% of what detailed routing can fill,
    # where no adjustment left them at 95 to 98%.
    set_global_routing_layer_adjustment M2-M7 0.20

    # GLOBAL ROUTE
    global_route -congestion_report_file [file join $report_dir 7_grt_congestion.rpt] -verbose

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 5
    unset_dont_use {HB*_ASAP7_75t_*}
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
    set_dont_use {HB*_ASAP7_75t_*}
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $report_dir 7_grt_congestion_repaired.rpt]
    check_placement -verbose

    # REPORTS
    estimate_parasitics -global_routing
    report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
        > [file join $report_dir 7_grt_setup.txt]
    report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
        > [file join $report_dir 7_grt_hold.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 7_grt_drv.txt]
    return
}

# FILL
# Every gap in the rows gets a decap or filler cell of its row's flavour before detailed routing, so
# that the router sees the decaps' M1 shapes. Taps stay where they are.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [file join $report_dir 8_route_drc.rpt] -droute_end_iter 64 -verbose 1
