set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set flavours {L LVT R RVT SL SLVT}
set flow_input $::env(FLOW_IN)

# DATABASE
if {[file extension $flow_input] eq ".odb"} {
    read_db $flow_input
}

# LEF
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach {tag vt} $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
}

# LIBERTY
# Setup is repaired at SS. FF is loaded for hold in the later stages. A session that writes the views
# of one corner loads that corner alone.
set corners {slow SS fast FF}
if {[info exists ::env(FLOW_CORNER)]} {
    set corners [dict filter $corners key $::env(FLOW_CORNER)]
}
define_corners {*}[dict keys $corners]
foreach {corner pvt} $corners {
    foreach {tag vt} $flavours {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    }
    # The SRAM has one typical view, which stands in at both corners.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# NETLIST
if {[file extension $flow_input] eq ".v"} {
    read_verilog $flow_input
    link_design unwrap
}

# CELLS
# Plain flops without a scan twin, latches and the smallest drives stay out of every repair.
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# RC
source $platform_dir/setRC.tcl
# The platform estimates clock wires on a mean layer, but the tree is routed on M5 and above.
set_wire_rc -clock -layer M5
# With the extraction rules read, estimates on placed and globally routed wires foretell the
# extraction. Without them the clock tree read about 90 ps slower at SS than it extracted, and hold
# repair added buffers that setup then paid for.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# CONSTRAINTS
# Stages behind the clock tree time the tree as built, and the port budgets follow its mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
