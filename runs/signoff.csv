name,figure,value
unwrap,bench_region_cycles,32131
unwrap,cell_area_um2,19717.8
unwrap,core_area_um2,67800.8
unwrap,die_area_um2,70083.7
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.008159
unwrap,period_ns,0.889
unwrap,power_mw,86.9197
unwrap,setup_slack_ns,0.020394
unwrap,synth_cells,108863
unwrap,timed_endpoints,118496
unwrap,wire_length_um,785669
