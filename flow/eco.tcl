set report_dir [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# EXTRACTED TIMING
# Hold is repaired once more against the extracted routing. The estimates of the earlier stages read
# some paths more than 30 ps better than extraction does.
read_extracted_parasitics [file rootname $::env(FLOW_OUT)]_routed.spef
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $report_dir 8_eco_hold_before.txt]

# PLACEMENT BEFORE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# HOLD REPAIR
# The global routes are rebuilt first, so that the router can take the repair incrementally.
global_route
global_route -start_incremental
remove_fillers
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_dont_use {HB*_ASAP7_75t_*}
detailed_placement
check_placement -verbose
global_route -end_incremental

# FILL
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect

# TOUCHED NETS
# Every net on a new or moved cell loses its wires and is routed again. The rest keep theirs.
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr moved
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells new or moved, %d nets routed again" $moved [dict size $touched]]

# DETAILED ROUTE
detailed_route -output_drc [file join $report_dir 8_eco_drc.rpt] -droute_end_iter 64 -verbose 1
