# Figures that every stage prints at its end: cells, area, utilization, threshold mix and slack at SS.
proc report_stage {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    set macro_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {[$master getType] eq "CORE"} {
            incr cells
            set area [expr {$area + $size}]
            if {[string match *_SL [$master getName]]} { incr slvt }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts [format "STAGE %s cells %d area_um2 %.0f utilization_pct %.1f slvt_pct %.1f" $stage $cells $area \
        [expr {100.0 * ($area + $macro_area) / $core_area}] [expr {100.0 * $slvt / max($cells, 1)}]]
    if {[llength [$block getRows]] > 0} {
        puts [format "STAGE %s setup_slack_ps %.1f tns_ps %.1f hold_slack_ps %.1f" $stage \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
            [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
}

# A stage ends with an error where a supply pin is left open or an endpoint has no constraint.
proc check_stage {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are open, such as [lrange $open 0 4]"
    }
    # Scan inputs stay open from the flop swap until the chains are stitched, and are no fault then.
    set open_scan_inputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        set input [$inst findITerm SI]
        if {$input ne "NULL" && [$input getNet] eq "NULL"} { incr open_scan_inputs }
    }
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set faults {}
    set unconstrained 0
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {[regexp {There are (\d+) unconstrained endpoints} $line -> unconstrained]} continue
        if {$line eq "" || [string match */SI $line]} continue
        lappend faults $line
    }
    if {[llength $faults] || $unconstrained != $open_scan_inputs} {
        puts $report
        error "the timing setup is not clean"
    }
}

# Extracts the routing into a SPEF and reads it back, since the timer sees extracted parasitics only
# through a SPEF. OpenROAD's extraction runs on the written DEF in a session of its own
# (flow/extract.tcl), as in sign-off. The layout tool's own extraction, with the same rules and cut
# resistances, read hold at FF 5 to 7 ps better than sign-off at the worst endpoint, and up to 16 ps
# better on scan hops between gated branches.
set extract_script [file join [file dirname [file normalize [info script]]] .. extract.tcl]
proc read_extracted_parasitics {spef} {
    set def [file rootname $spef]_extracted.def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_splash -threads 1 -exit $::extract_script > [file rootname $spef]_extract.log 2>@1
    file delete $def
    read_spef $spef
}
