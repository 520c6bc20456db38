name,figure,value
frontend,bench_cycles,30549
frontend,cell_area_um2,3472.49
frontend,core_area_um2,7838.21
frontend,die_area_um2,7860.6
frontend,excepted_endpoints,0
frontend,exceptions,2
frontend,hold_slack_ns,0.00073
frontend,period_ns,0.943
frontend,power_mw,15.8067
frontend,setup_slack_ns,0.022019
frontend,synth_cells,26546
frontend,timed_endpoints,10298
frontend,wire_length_um,111549
integrator,bench_axi_frame_cycles,264901
integrator,bench_cycles,547091
integrator,bench_frame_cycles,262226
integrator,bench_reorder_frame_cycles,269923
integrator,bench_tilt_frame_cycles,268219
integrator,cell_area_um2,6504.44
integrator,core_area_um2,111537
integrator,die_area_um2,113091
integrator,excepted_endpoints,1992
integrator,exceptions,14
integrator,hold_slack_ns,0.008839
integrator,max_delays_ns,0.943
integrator,period_ns,0.943
integrator,power_mw,250.358
integrator,setup_slack_ns,0.011686
integrator,synth_cells,25949
integrator,timed_endpoints,41630
integrator,wire_length_um,604968
integrator_revised,bench_axi_frame_cycles,265619
integrator_revised,bench_cycles,547048
integrator_revised,bench_frame_cycles,262226
integrator_revised,bench_reorder_frame_cycles,269923
integrator_revised,bench_tilt_frame_cycles,268219
integrator_revised,cell_area_um2,6696.68
integrator_revised,core_area_um2,100172
integrator_revised,die_area_um2,101782
integrator_revised,excepted_endpoints,1984
integrator_revised,exceptions,14
integrator_revised,hold_slack_ns,0.007152
integrator_revised,max_delays_ns,0.943
integrator_revised,period_ns,0.943
integrator_revised,power_mw,250.388
integrator_revised,setup_slack_ns,0.00185
integrator_revised,synth_cells,25878
integrator_revised,timed_endpoints,41518
integrator_revised,wire_length_um,603645
lane,bench_cycles,43438
lane,cell_area_um2,3426.13
lane,core_area_um2,16677.3
lane,die_area_um2,16779.3
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.002499
lane,period_ns,0.943
lane,power_mw,55.5519
lane,setup_slack_ns,0.022238
lane,synth_cells,19539
lane,timed_endpoints,19090
lane,wire_length_um,139766
