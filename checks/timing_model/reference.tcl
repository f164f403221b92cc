set corner $::env(MODEL_CORNER)
set netlist $::env(MODEL_NETLIST)
set spef $::env(MODEL_SPEF)
set sdc $::env(MODEL_SDC)
set reference $::env(MODEL_REFERENCE)

foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        puts "CHECK timing_model_$corner FAIL no file $file"
        exit 1
    }
}

# LIBRARIES
# The SRAM has a typical view only, which stands in at both corners.
set pvt [dict get {ss SS ff FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

# NETLIST AND CONSTRAINTS
read_verilog $netlist
link_design unwrap
set ::clock_tree_built 1
read_sdc $sdc

# CONDITIONS OF THE MODEL
# The model's tables start at an ideal transition on every input and at no load outside the block, and
# its times count from the edge at the clock port. The port budgets of the SDC are replaced by a delay
# of 0 against that edge (unset_input_delay leaves a budget with a reference pin in place). The load is
# set before the SPEF is read, because a later set_load is not seen by the delay calculation until the
# parasitics are read again.
set clock [get_clocks clk_core]
set data_inputs [all_inputs -no_clocks]
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set_input_delay 0 -clock clk_core $data_inputs
set_output_delay 0 -clock clk_core [all_outputs]
read_spef $spef

set out [open $reference.new w]
set period [sta::time_sta_ui [$clock period]]
foreach port [get_ports *] {
    puts $out "port [get_full_name $port] [get_property $port direction]"
}

# MINIMUM PERIOD
# The shortest period that every path between registers meets, with the uncertainty and derates of the
# SDC.
set path_end [lindex [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay max -group_path_count 1] 0]
foreach edge {rise fall} {
    puts $out [format "period clk_core %s %.3f %s" $edge [expr {$period - [sta::time_sta_ui [$path_end slack]]}] \
        [get_full_name [$path_end pin]]]
}
set_clock_uncertainty 0 $clock

# INPUT CONSTRAINTS
# The worst setup and hold margin from each input to the registers it reaches, for each edge at the
# port, with the derates of the SDC: the model carries them in its constraints. Clock uncertainty is
# left out, as in the model.
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1] {
            set endpoint [get_full_name [$path_end pin]]
            if {![$path_end is_check]} {
                puts $out "unchecked $name $edge $endpoint"
                continue
            }
            set slack [sta::time_sta_ui [$path_end slack]]
            set margin [expr {[$path_end min_max] eq "max" ? $period - $slack : -$slack}]
            puts $out [format "%s %s %s %.3f %s" [$path_end check_role] $name $edge $margin $endpoint]
        }
    }

    # One net on several inputs of one cell
    # The model generator's timer slows such a cell down when the inputs switch together, and OpenSTA
    # does not, so these ports get the allowance of the comparison.
    set reached [dict create]
    foreach pin [get_fanout -from $port -flat -trace_arcs timing] {
        if {[get_property $pin direction] ne "input" || [catch {get_full_name [$pin instance]} cell]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {[catch {get_full_name $net} net_name]} continue
        dict lappend reached "$cell $net_name" [get_full_name $pin]
    }
    dict for {key pins} $reached {
        if {[llength $pins] > 1} { puts $out "shared $name [join $pins ,]" }
    }
}

# PATHS FROM INPUTS TO OUTPUTS
foreach path_end [find_timing_paths -from $data_inputs -to [all_outputs] -group_path_count 10] {
    puts $out "through [get_full_name [lindex [[$path_end path] pins] end]] [get_full_name [$path_end pin]]"
}

# CLOCK TREE AND CLOCK TO OUTPUT
# Latest and earliest clock arrival at the registers, and late and early arrival at each output from
# the rising edge at clk_core, through the tree and the launching register. These are not derated: the
# model's delays are derated at the top like any cell's.
set_false_path -from $data_inputs
unset_timing_derate
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $fall_edge}]
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend late [expr {$arrival - $offset}] }
        set arrival [get_property $pin arrival_min_$edge]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} { lappend early [expr {$arrival - $offset}] }
    }
    puts $out [format "tree_late clk_core %s %.3f registers" $edge [tcl::mathfunc::max {*}$late]]
    puts $out [format "tree_early clk_core %s %.3f registers" $edge [tcl::mathfunc::min {*}$early]]
}

foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1] {
            set kind [dict get {max late min early} [$path_end min_max]]
            set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
            set start ""
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin is_register_clock]} { set start [get_full_name [$pin instance]] }
            }
            puts $out [format "%s %s %s %.3f %s" $kind $name $edge $arrival [expr {$start eq "" ? "-" : $start}]]
        }
    }
}

puts $out "end"
close $out
file rename -force $reference.new $reference
