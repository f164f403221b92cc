set output $::env(FLOW_OUT)
set report_dir [file join [file dirname $output] reports]
file mkdir $report_dir

# FINAL DATABASE
# The database, the DEF and the netlist are written before extraction, which drops the router's
# patches from the database. The netlist keeps the scan chains and leaves out taps, fillers and
# decaps.
global_connect
check_placement -verbose
write_db $output
write_def [file rootname $output].def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} [file rootname $output].v
set ::stage_written 1

# EXTRACTION
read_extracted_parasitics [file rootname $output].spef

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > [file join $report_dir 9_final_latency_$corner.txt]
}
report_clock_skew -digits 1 > [file join $report_dir 9_final_skew.txt]
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [file join $report_dir 9_final_setup.txt]
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $report_dir 9_final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 9_final_drv.txt]
