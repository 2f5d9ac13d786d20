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
