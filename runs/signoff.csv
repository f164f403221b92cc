name,figure,value
unwrap,bench_region_cycles,32131
unwrap,cell_area_um2,21481.6
unwrap,core_area_um2,67800.8
unwrap,die_area_um2,70083.7
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.008113
unwrap,period_ns,0.889
unwrap,power_mw,91.2233
unwrap,setup_slack_ns,0.017262
unwrap,synth_cells,126892
unwrap,timed_endpoints,123826
unwrap,wire_length_um,840409
