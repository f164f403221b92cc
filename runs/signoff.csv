name,figure,value
unwrap,bench_region_cycles,32131
unwrap,cell_area_um2,20057.9
unwrap,core_area_um2,67800.8
unwrap,die_area_um2,70083.7
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.00805
unwrap,period_ns,0.889
unwrap,power_mw,87.8625
unwrap,setup_slack_ns,0.012404
unwrap,synth_cells,117504
unwrap,timed_endpoints,119042
unwrap,wire_length_um,814103
