set flow_dir [file dirname [info script]]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir lib stage.tcl]

foreach script $::env(FLOW_SCRIPTS) {
    source $script
}

report_stage $::env(FLOW_STAGE)
check_stage
# A stage that extracts parasitics writes its database itself, before the extraction.
if {![info exists ::stage_written]} {
    set output $::env(FLOW_OUT)
    write_db $output
    write_def [file rootname $output].def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $output].v

    # DEF has no dont_touch, so the spare check reads it from this list.
    set handle [open [file rootname $output]_dont_touch.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} { puts $handle [$inst getName] }
    }
    close $handle
}
