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
unwrap_eco1,bench_region_cycles,32647
unwrap_eco1,cell_area_um2,23360.1
unwrap_eco1,core_area_um2,77067.6
unwrap_eco1,die_area_um2,79500.2
unwrap_eco1,excepted_endpoints,0
unwrap_eco1,exceptions,2
unwrap_eco1,hold_slack_ns,0.006945
unwrap_eco1,period_ns,0.889
unwrap_eco1,power_mw,96.9925
unwrap_eco1,setup_slack_ns,0.019174
unwrap_eco1,synth_cells,128544
unwrap_eco1,timed_endpoints,134288
unwrap_eco1,wire_length_um,877166
