name,figure,value
slope_t1,bench_cycles,58199
slope_t1,bench_decisions_per_cycle,8.5519
slope_t1,bench_decisions_per_sample,15.1889
slope_t1,bench_samples_per_cycle,0.563
slope_t1,cell_area_um2,10773.1
slope_t1,core_area_um2,46138.3
slope_t1,die_area_um2,47097
slope_t1,excepted_endpoints,238
slope_t1,exceptions,16
slope_t1,hold_slack_ns,0.006806
slope_t1,max_delays_ns,11.111
slope_t1,period_ns,1.111
slope_t1,power_mw,118.363
slope_t1,setup_slack_ns,0.100312
slope_t1,synth_cells,68722
slope_t1,timed_endpoints,58428
slope_t1,wire_length_um,489339
slope_t1_eco,bench_cycles,58199
slope_t1_eco,bench_decisions_per_cycle,8.5519
slope_t1_eco,bench_decisions_per_sample,15.1889
slope_t1_eco,bench_samples_per_cycle,0.563
slope_t1_eco,cell_area_um2,10783.6
slope_t1_eco,core_area_um2,46138.3
slope_t1_eco,die_area_um2,47097
slope_t1_eco,excepted_endpoints,242
slope_t1_eco,exceptions,16
slope_t1_eco,hold_slack_ns,0.008831
slope_t1_eco,max_delays_ns,11.111
slope_t1_eco,period_ns,1.111
slope_t1_eco,power_mw,118.371
slope_t1_eco,setup_slack_ns,0.10031
slope_t1_eco,synth_cells,68483
slope_t1_eco,timed_endpoints,58448
slope_t1_eco,wire_length_um,492811
