if {$::env(PLACE_STEP) eq "global"} {
    # BANK CONTROLLERS OF THE X PAIR
    # The controllers of x0 and x1 are fenced into the mouth of their channel. Left free, their read
    # capture registers settle east of x1, the last macro of the band, and the 256 read-data nets
    # cross x1 on M6, the one horizontal layer over a macro. The other pairs have a macro to the east
    # and settle at their mouths unaided. The fence keeps every other cell out of its box.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set west [[$block findInst u_xbar.u_bank_x0.u_sram.u_mem] getBBox]
    set east [[$block findInst u_xbar.u_bank_x1.u_sram.u_mem] getBBox]
    set halo 2.0
    set mouth_overhang 6.0
    set mouth_depth 20.0
    set mouth_top [expr {[$west yMin] - int($halo * $dbu)}]
    set mouth [odb::dbRegion_create $block x_controllers]
    $mouth setRegionType INCLUSIVE
    odb::dbBox_create $mouth [expr {[$west xMax] - int($mouth_overhang * $dbu)}] \
        [expr {$mouth_top - int($mouth_depth * $dbu)}] [expr {[$east xMin] + int($mouth_overhang * $dbu)}] $mouth_top
    set captures 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {u_xbar.u_bank_x[01].*} $name] && ![[$inst getMaster] isBlock]} {
            $mouth addInst $inst
            if {[string match {*.rd_data*} $name]} { incr captures }
        }
    }
    if {$captures != 256} {
        error "found $captures read capture registers in the x pair, expected 256"
    }

    # GLOBAL PLACEMENT
    # A target density of 0.6 leaves room in every bin for the clock tree, hold buffers and later
    # repairs, and the padding keeps pin access open between neighbours.
    # The placer's own repairs are not kept. They buffer and size on a spread that is not yet final, and
    # the repair below does the same work on the legal placement.
    global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1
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
