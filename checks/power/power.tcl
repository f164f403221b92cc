set platform_dir $::env(PLATFORM_DIR)
set corner $::env(POWER_CORNER)
set layout $::env(POWER_DEF)
set activity $::env(POWER_SAIF)
set work $::env(POWER_WORK)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]

foreach file [list $layout $activity $spef] {
    if {$file ne "" && ![file exists $file]} {
        puts "power: no file $file"
        exit 1
    }
}

# LIBRARIES
# The SRAM has a typical view only, which stands in at every corner.
set pvt [dict get {tt TT ss SS ff FF} $corner]
set lib_dir $platform_dir/lib/NLDM
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

# LAYOUT AND CONSTRAINTS
# Clocks are propagated once the layout has a tree, that is once clk_core drives a buffer or an inverter.
read_def $layout
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    set lib_cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        set ::clock_tree_built 1
    }
}
read_sdc constraints/func.sdc

# PARASITICS
# Leakage needs none. The workload takes the SPEF where one is given, or else the flow's estimate from
# the placement.
if {$corner ne "tt"} {
    set parasitics "none, leakage only"
} elseif {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "power at $pvt: parasitics $parasitics, clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# IDEAL CLOCK NETS
# Without a tree each clock gate drives thousands of clock pins with a slew of tens of nanoseconds, and the
# timer then caps each pin's toggle rate by its slew. That took 57 mW off the placed layout of R16. The nets of
# clk_core and of the gates it clocks therefore get an ideal transition, as they have in timing before the tree.
if {!$::clock_tree_built} {
    set clock_nets [get_nets [[[$block findBTerm clk_core] getNet] getName]]
    foreach pin [get_pins -of_objects $clock_nets -filter "direction == input"] {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "is_clock == 1"]]} {
                lappend clock_nets $net
            }
        }
    }
    set_assigned_transition 0 [get_pins -of_objects $clock_nets]
    puts "power at $pvt: ideal transition on [llength $clock_nets] clock nets"
}

# ACTIVITY
read_saif -scope unwrap_tb/dut $activity
puts "power annotation report"
report_activity_annotation
puts "power annotation end"

# CELLS
# One line for each master in use, with what the grouping needs from LEF and Liberty.
set handle [open $work/masters_$corner.tsv w]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set lib_cell [get_lib_cells -quiet */$name]
    set buffer 0
    set inverter 0
    set clock_pins {}
    if {$lib_cell ne ""} {
        set buffer [get_property $lib_cell is_buffer]
        set inverter [get_property $lib_cell is_inverter]
        foreach pin [get_lib_pins -of_objects $lib_cell] {
            if {[get_property $pin is_clock]} { lappend clock_pins [get_property $pin name] }
        }
    }
    puts $handle [join [list $name [$master getType] [expr {$lib_cell ne ""}] [$master isSequential] [$master isBlock] \
        $buffer $inverter [join $clock_pins ,]] "\t"]
}
close $handle

# CONNECTIONS
# Every signal pin with its direction and net, and the ports.
if {$corner eq "tt"} {
    set handle [open $work/connections.tsv w]
    foreach bterm [$block getBTerms] {
        puts $handle [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] "\t"]
    }
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend pins "[$iterm getIoType] [[$iterm getMTerm] getName] [$net getName]"
        }
        puts $handle [join [list cell [$inst getName] [[$inst getMaster] getName] {*}$pins] "\t"]
    }
    close $handle
}

# POWER OF EVERY INSTANCE
# Internal, switching and leakage power in watts.
set scene [sta::cmd_scene]
set handle [open $work/instances_$corner.tsv w]
foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $scene] internal switching leakage
    puts $handle [join [list [get_full_name $cell] [get_property $cell ref_name] $internal $switching $leakage] "\t"]
}
close $handle
report_power -digits 6
puts "power at $pvt: done"
