name,figure,value
lane,bench_cycles,43236
lane,cell_area_um2,3395.62
lane,core_area_um2,16677.3
lane,die_area_um2,16779.3
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.002721
lane,period_ns,0.943
lane,power_mw,55.4636
lane,setup_slack_ns,0.036356
lane,synth_cells,19558
lane,timed_endpoints,19090
lane,wire_length_um,136406
