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
proc placement_of {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}

proc unroute_touched {block before} {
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
}

unroute_touched $block $before

# DETAILED ROUTE
detailed_route -output_drc [file join $report_dir 8_eco_drc.rpt] -droute_end_iter 64 -verbose 1

# LEFT VIOLATIONS
# A violation that the router leaves beside a cell's pin is mostly one that it cannot avoid there, such as a
# clock pin whose via to M4 lands next to a power stripe. Each core cell with a pin on a net of such a violation,
# within 1 um of it, moves 8 sites east, the legalizer finds it a free place, and its nets are routed again.
proc left_violations {report} {
    set found {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend found [list $nets [list $x1 $y1 $x2 $y2]]
        }
    }
    close $handle
    return $found
}

set drc_report [file join $report_dir 8_eco_drc.rpt]
set micron [$block getDbUnitsPerMicron]
set step [expr {8 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set shifted [dict create]
foreach violation [left_violations $drc_report] {
    lassign $violation nets box
    lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
    set reach $micron
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set cell [$inst getBBox]
            if {[$cell xMax] < $x1 - $reach || [$cell xMin] > $x2 + $reach} continue
            if {[$cell yMax] < $y1 - $reach || [$cell yMin] > $y2 + $reach} continue
            dict set shifted [$inst getName] $inst
        }
    }
}

if {[dict size $shifted] > 0} {
    set before [placement_of $block]
    global_route -start_incremental
    remove_fillers
    foreach {name inst} $shifted {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        puts "eco: $name moves east from a violation the router left"
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    unroute_touched $block $before
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
