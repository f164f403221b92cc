set constraints_dir [file dirname [info script]]

set clock_period 889
source [file join $constraints_dir clocks.sdc]

# scan_en stays free here. Held at 1 it would stop the clock at every gate in the timer, and the scan
# hops between gated branches would get no hold repair.

set input_delay 400
set output_delay 355
source [file join $constraints_dir ports.sdc]
source [file join $constraints_dir derates.sdc]
