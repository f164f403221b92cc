name,figure,value
unwrap,bench_region_cycles,32131
unwrap,cell_area_um2,21710.5
unwrap,core_area_um2,67800.8
unwrap,die_area_um2,70083.7
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.008232
unwrap,period_ns,0.889
unwrap,power_mw,93.6331
unwrap,setup_slack_ns,0.005842
unwrap,synth_cells,127891
unwrap,timed_endpoints,124890
unwrap,wire_length_um,989508
