name,figure,value
slope_t1,bench_cycles,58199
slope_t1,bench_decisions_per_cycle,8.5519
slope_t1,bench_decisions_per_sample,15.1889
slope_t1,bench_samples_per_cycle,0.563
slope_t1,cell_area_um2,9843.91
slope_t1,core_area_um2,44266.9
slope_t1,die_area_um2,45204.4
slope_t1,excepted_endpoints,238
slope_t1,exceptions,16
slope_t1,hold_slack_ns,0.008501
slope_t1,max_delays_ns,11.111
slope_t1,period_ns,1.111
slope_t1,power_mw,66.3108
slope_t1,setup_slack_ns,0.120957
slope_t1,synth_cells,56222
slope_t1,timed_endpoints,60326
slope_t1,wire_length_um,443415
slope_t1_1050,bench_cycles,58199
slope_t1_1050,bench_decisions_per_cycle,8.5519
slope_t1_1050,bench_decisions_per_sample,15.1889
slope_t1_1050,bench_fenced_decisions_per_cycle,6.4012
slope_t1_1050,bench_fenced_samples_per_cycle,0.4214
slope_t1_1050,bench_samples_per_cycle,0.563
slope_t1_1050,cell_area_um2,9977.62
slope_t1_1050,core_area_um2,44266.9
slope_t1_1050,die_area_um2,45204.4
slope_t1_1050,excepted_endpoints,264
slope_t1_1050,exceptions,16
slope_t1_1050,hold_slack_ns,0.008869
slope_t1_1050,max_delays_ns,10.952
slope_t1_1050,period_ns,0.952
slope_t1_1050,power_mw,76.7918
slope_t1_1050,setup_slack_ns,0.03156
slope_t1_1050,synth_cells,57217
slope_t1_1050,timed_endpoints,60411
slope_t1_1050,wire_length_um,469365
slope_t1_eco,bench_cycles,58199
slope_t1_eco,bench_decisions_per_cycle,8.5519
slope_t1_eco,bench_decisions_per_sample,15.1889
slope_t1_eco,bench_samples_per_cycle,0.563
slope_t1_eco,cell_area_um2,9853.53
slope_t1_eco,core_area_um2,44266.9
slope_t1_eco,die_area_um2,45204.4
slope_t1_eco,excepted_endpoints,242
slope_t1_eco,exceptions,16
slope_t1_eco,hold_slack_ns,0.008501
slope_t1_eco,max_delays_ns,11.111
slope_t1_eco,period_ns,1.111
slope_t1_eco,power_mw,66.3144
slope_t1_eco,setup_slack_ns,0.120886
slope_t1_eco,synth_cells,56586
slope_t1_eco,timed_endpoints,60354
slope_t1_eco,wire_length_um,447189
slope_t1_metal_eco,bench_cycles,58199
slope_t1_metal_eco,bench_decisions_per_cycle,8.5519
slope_t1_metal_eco,bench_decisions_per_sample,15.1889
slope_t1_metal_eco,bench_fenced_decisions_per_cycle,6.4012
slope_t1_metal_eco,bench_fenced_samples_per_cycle,0.4214
slope_t1_metal_eco,bench_samples_per_cycle,0.563
slope_t1_metal_eco,cell_area_um2,9853.53
slope_t1_metal_eco,core_area_um2,44266.9
slope_t1_metal_eco,die_area_um2,45204.4
slope_t1_metal_eco,excepted_endpoints,258
slope_t1_metal_eco,exceptions,16
slope_t1_metal_eco,hold_slack_ns,0.005314
slope_t1_metal_eco,max_delays_ns,11.111
slope_t1_metal_eco,period_ns,1.111
slope_t1_metal_eco,power_mw,66.2951
slope_t1_metal_eco,setup_slack_ns,0.123216
slope_t1_metal_eco,synth_cells,56511
slope_t1_metal_eco,timed_endpoints,60402
slope_t1_metal_eco,wire_length_um,451295
