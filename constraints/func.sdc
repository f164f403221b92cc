set constraints_dir [file dirname [info script]]

set clock_period 889
source [file join $constraints_dir clocks.sdc]

# Scan shift is off in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

set input_delay 400
set output_delay 355
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]
