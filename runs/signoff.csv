name,figure,value
slope_t1,bench_cycles,58199
slope_t1,bench_decisions_per_cycle,8.5519
slope_t1,bench_decisions_per_sample,15.1889
slope_t1,bench_samples_per_cycle,0.563
slope_t1,cell_area_um2,9854.62
slope_t1,core_area_um2,44266.9
slope_t1,die_area_um2,45204.4
slope_t1,excepted_endpoints,250
slope_t1,exceptions,16
slope_t1,hold_slack_ns,0.008423
slope_t1,max_delays_ns,11.111
slope_t1,period_ns,1.111
slope_t1,power_mw,66.002
slope_t1,setup_slack_ns,0.122314
slope_t1,synth_cells,56198
slope_t1,timed_endpoints,60338
slope_t1,wire_length_um,445224
slope_t1_1050,bench_cycles,58199
slope_t1_1050,bench_decisions_per_cycle,8.5519
slope_t1_1050,bench_decisions_per_sample,15.1889
slope_t1_1050,bench_fenced_decisions_per_cycle,6.4012
slope_t1_1050,bench_fenced_samples_per_cycle,0.4214
slope_t1_1050,bench_samples_per_cycle,0.563
slope_t1_1050,cell_area_um2,9999.88
slope_t1_1050,core_area_um2,44266.9
slope_t1_1050,die_area_um2,45204.4
slope_t1_1050,excepted_endpoints,270
slope_t1_1050,exceptions,16
slope_t1_1050,hold_slack_ns,0.007427
slope_t1_1050,max_delays_ns,10.952
slope_t1_1050,period_ns,0.952
slope_t1_1050,power_mw,76.8117
slope_t1_1050,setup_slack_ns,0.049692
slope_t1_1050,synth_cells,57050
slope_t1_1050,timed_endpoints,60414
slope_t1_1050,wire_length_um,458222
slope_t1_eco,bench_cycles,58199
slope_t1_eco,bench_decisions_per_cycle,8.5519
slope_t1_eco,bench_decisions_per_sample,15.1889
slope_t1_eco,bench_samples_per_cycle,0.563
slope_t1_eco,cell_area_um2,9864.35
slope_t1_eco,core_area_um2,44266.9
slope_t1_eco,die_area_um2,45204.4
slope_t1_eco,excepted_endpoints,254
slope_t1_eco,exceptions,16
slope_t1_eco,hold_slack_ns,0.008424
slope_t1_eco,max_delays_ns,11.111
slope_t1_eco,period_ns,1.111
slope_t1_eco,power_mw,66.0063
slope_t1_eco,setup_slack_ns,0.122331
slope_t1_eco,synth_cells,56671
slope_t1_eco,timed_endpoints,60366
slope_t1_eco,wire_length_um,448825
slope_t1_metal_eco,bench_cycles,58199
slope_t1_metal_eco,bench_decisions_per_cycle,8.5519
slope_t1_metal_eco,bench_decisions_per_sample,15.1889
slope_t1_metal_eco,bench_fenced_decisions_per_cycle,6.4012
slope_t1_metal_eco,bench_fenced_samples_per_cycle,0.4214
slope_t1_metal_eco,bench_samples_per_cycle,0.563
slope_t1_metal_eco,cell_area_um2,9864.35
slope_t1_metal_eco,core_area_um2,44266.9
slope_t1_metal_eco,die_area_um2,45204.4
slope_t1_metal_eco,excepted_endpoints,270
slope_t1_metal_eco,exceptions,16
slope_t1_metal_eco,hold_slack_ns,0.005842
slope_t1_metal_eco,max_delays_ns,11.111
slope_t1_metal_eco,period_ns,1.111
slope_t1_metal_eco,power_mw,65.9875
slope_t1_metal_eco,setup_slack_ns,0.106511
slope_t1_metal_eco,synth_cells,56402
slope_t1_metal_eco,timed_endpoints,60414
slope_t1_metal_eco,wire_length_um,457593
