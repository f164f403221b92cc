set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_DEF)
set insertion_limit 350.0   ;# ps
set skew_limit 80.0         ;# ps
set failed 0

proc result {name verdict text} {
    global failed
    puts "CHECK $name $verdict $text"
    if {$verdict eq "FAIL"} { set failed 1 }
}

if {![file exists $layout]} {
    result clock_tree_$corner FAIL "no layout $layout"
    exit 1
}

# LIBRARIES
# The SRAM has a typical view only, which stands in at both corners.
set pvt [dict get {ss SS ff FF} $corner]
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
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS
# A SPEF of this corner wins. A routed layout is extracted with the platform's rules, and a placed one
# gets the flow's estimate, in which clock wires lie on M5.
set block [ord::get_db_block]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} elseif {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
    # The technology LEF gives the cuts no resistance, so they take the platform's figures, as in
    # sign-off's extraction. Without them the tree read 12 ps faster at SS.
    set handle [open $platform_dir/setRC.tcl]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
            [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $handle

    # The timer sees extracted parasitics only once they are read back from a SPEF. Without that the
    # tree read 130 ps faster at SS than sign-off saw it.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set extracted [file join $::env(CLOCK_WORK) $corner.spef]
    write_spef $extracted
    read_spef $extracted
    set parasitics "extracted from the routing into $extracted"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "clock tree at $pvt: parasitics $parasitics"

# SINKS
# Every flip-flop and SRAM clock pin. Clock gates pass the clock on and are no sinks.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { incr flops }
}
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} { lappend macro_masters [$master getName] }
    }
}
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $macro_masters} continue
    incr macros
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macro_sinks 0
dict for {name pin} $sinks {
    if {[get_property [$pin instance] ref_name] in $macro_masters} { incr macro_sinks }
}
set flop_sinks [expr {[dict size $sinks] - $macro_sinks}]

# ARRIVALS
# Late arrivals of the rising edge, derated as the constraints say. They count from the clock source and
# take in the port's driving cell.
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked $name
        continue
    }
    lappend arrivals [list $arrival $name]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set sink_text [format "%d flops and %d SRAMs" $flop_sinks $macro_sinks]

if {$flop_sinks != $flops || $macro_sinks != $macros} {
    result clock_sinks_$corner FAIL "$sink_text found as sinks, of $flops flops and $macros SRAMs"
} elseif {[llength $unclocked] || [llength $arrivals] == 0} {
    result clock_sinks_$corner FAIL "[llength $unclocked] of [dict size $sinks] sinks get no clock, such as [lindex $unclocked 0]"
} else {
    result clock_insertion_$corner [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}] \
        [format "%.1f ps (limit %.0f) at %s" $latest $insertion_limit $latest_pin]
    result clock_skew_$corner [expr {$latest - $earliest <= $skew_limit ? "PASS" : "FAIL"}] \
        [format "%.1f ps (limit %.0f) over %s, earliest %.1f ps at %s" [expr {$latest - $earliest}] $skew_limit \
        $sink_text $earliest $earliest_pin]
}

# CLOCK SLEW
# Every pin of the tree from the clock port to the sinks: buffers, inverters, clock gates and the sink pins.
set tree_pins [dict create]
set pending [get_nets [[[$block findBTerm clk_core] getNet] getName]]
set visited [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        dict set tree_pins $name $pin
        if {[get_property $pin direction] ne "input" || [dict exists $sinks $name]} continue
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            lappend pending {*}[get_nets -quiet -of_objects $output]
        }
    }
}
set slowest 0.0
set slowest_pin ""
dict for {name pin} $tree_pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slowest} {
        set slowest $slew
        set slowest_pin $name
    }
}

# A clock slew limit, where the constraints set one, is a set_max_transition on the clock path.
set slew_limit ""
set unread_limit ""
foreach file [glob -nocomplain constraints/*.sdc] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
        if {[regexp {\s(\d+(?:\.\d+)?)(?:\s|$)} $line -> value]} {
            set slew_limit $value
        } else {
            set unread_limit [string trim $line]
        }
    }
    close $handle
}
set slew_text [format "%.1f ps at %s, over %d pins of the tree" $slowest $slowest_pin [dict size $tree_pins]]
if {$unread_limit ne ""} {
    result clock_slew_$corner FAIL "$slew_text, and no number in '$unread_limit'"
} elseif {$slew_limit eq ""} {
    result clock_slew_$corner INFO "$slew_text (the constraints set no clock slew limit)"
} else {
    result clock_slew_$corner [expr {$slowest <= $slew_limit ? "PASS" : "FAIL"}] \
        [format "%s (limit %s)" $slew_text $slew_limit]
}

exit $failed
