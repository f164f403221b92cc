name,figure,value
unwrap,bench_region_cycles,32647
unwrap,cell_area_um2,23099.4
unwrap,core_area_um2,77067.6
unwrap,die_area_um2,79500.2
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.008086
unwrap,period_ns,0.889
unwrap,power_mw,96.9403
unwrap,setup_slack_ns,0.017342
unwrap,synth_cells,128198
unwrap,timed_endpoints,134276
unwrap,wire_length_um,873765
