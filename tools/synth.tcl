lassign $argv netlist stages
set sources [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# CELLS
# Every register must have a scan twin (SDFH), so the flops with Q, a falling edge or an asynchronous
# reset are barred. Scan flops and clock gates come only from the layout and the RTL. The small-drive
# cells (xp) are allowed: they took 7% off the cell area at global route with no loss of timing or
# routability (doc/plan.rst, Area recovery).
set_dont_use {DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQNx1* DHL* DLL* SDF* ICG* *x1p*_ASAP7*}

# REGISTERS
# Registers stay as the RTL names them, with the polarity it gives, so that the sign-off's register
# checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set includes {}
foreach folder $::env(RTL_INCLUDE) { lappend includes -include $folder }
read_rtl -top unwrap {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff constraints/flow.sdc
# The clock gates stay as instantiated, also one whose enable is always on.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort high -stages $stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist $netlist
