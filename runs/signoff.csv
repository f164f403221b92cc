name,figure,value
unwrap,bench_region_cycles,32131
unwrap,cell_area_um2,19835.1
unwrap,core_area_um2,67800.8
unwrap,die_area_um2,70083.7
unwrap,excepted_endpoints,0
unwrap,exceptions,2
unwrap,hold_slack_ns,0.007991
unwrap,period_ns,0.889
unwrap,power_mw,87.9417
unwrap,setup_slack_ns,0.01076
unwrap,synth_cells,111965
unwrap,timed_endpoints,119122
unwrap,wire_length_um,772672
