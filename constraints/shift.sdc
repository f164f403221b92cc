set constraints_dir [file dirname [info script]]

set clock_period 10000
source [file join $constraints_dir clocks.sdc]

# Scan shift holds scan_en high, which opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

set input_delay 4500
set output_delay 4000
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]
