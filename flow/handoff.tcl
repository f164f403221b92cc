source [file join [file dirname [info script]] setup.tcl]

set step $::env(HANDOFF_STEP)
set folder $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]
file mkdir $folder

switch $step {
    views {
        # ABSTRACT AND NETLIST
        # Every layer that the block uses is blocked over the whole block, pins aside, so that the
        # top routes nothing through it.
        write_abstract_lef -bloat_occupied_layers [file join $folder $design.lef]
        file copy -force [file rootname $::env(FLOW_IN)].v [file join $folder $design.v]
    }
    func - shift {
        # CONSTRAINTS OF THE MODE
        # The mode's own SDC, read behind the built tree, is written out flat with its resolved port
        # budgets.
        write_sdc [file join $folder ${design}_$step.sdc]
    }
    slow - fast {
        # PARASITICS AND TIMING MODEL
        # The final stage's extraction, which equals sign-off's, serves both corners. The model comes
        # from a session that holds this corner alone, and from the functional SDC without its driving
        # cells, which would otherwise count into every arc of the model.
        set tag [dict get {slow ss fast ff} $step]
        file copy -force [file rootname $::env(FLOW_IN)].spef [file join $folder ${design}_$tag.spef]
        read_spef [file join $folder ${design}_$tag.spef]
        if {[info exists ::env(MODEL_HOOK)]} {
            source $::env(MODEL_HOOK)
        }
        write_timing_model -corner $step -library_name ${design}_$tag [file join $folder ${design}_$tag.lib]
    }
}
