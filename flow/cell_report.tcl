set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set build $::env(BUILD)
set pvt $::env(CORNER)

# LEF AND LIBERTY
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib

# FINAL NETLIST AND ITS EXTRACTION
read_verilog $build/9_final.v
link_design unwrap
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
read_spef $build/9_final.spef

# CLOCK ARRIVAL AT EVERY REGISTER
set pins [all_registers -edge_triggered -clock_pins]
if {[llength $pins] == 0} {
    error "no register clock pins found"
}
set output [open $::env(ARRIVALS) w]
foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    puts $output [format "%s\t%.2f\t%.2f" [get_full_name $pin] $early $late]
}
close $output
puts "cell report: [llength $pins] clock pins at $pvt"
