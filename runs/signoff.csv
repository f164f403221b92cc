name,figure,value
unwrap,bench_region_cycles,32647
unwrap,cell_area_um2,23756.2
unwrap,core_area_um2,77067.6
unwrap,die_area_um2,79500.2
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.008423
unwrap,period_ns,0.889
unwrap,power_mw,131.051
unwrap,setup_slack_ns,0.016941
unwrap,synth_cells,131126
unwrap,timed_endpoints,134160
unwrap,wire_length_um,882097
