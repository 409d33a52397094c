name,figure,value
hunter_sync,bench_cycles_per_sample,9
hunter_sync,bench_full_load_end_ns,1.39117e+06
hunter_sync,bench_full_load_start_ns,727309
hunter_sync,bench_idle_end_ns,1.63421e+06
hunter_sync,bench_idle_start_ns,1.39317e+06
hunter_sync,bench_pilot_latency_cycles,17
hunter_sync,bench_sample_latency_cycles,14
hunter_sync,cell_area_um2,699314
hunter_sync,core_area_um2,7.27396e+06
hunter_sync,die_area_um2,7.39613e+06
hunter_sync,excepted_endpoints,8020
hunter_sync,exceptions,16
hunter_sync,hold_slack_ns,0.009072
hunter_sync,max_delays_ns,12
hunter_sync,period_ns,12.152
hunter_sync,power_mw,41.8946
hunter_sync,setup_slack_ns,0.030282
hunter_sync,synth_cells,66333
hunter_sync,timed_endpoints,34090
hunter_sync,wire_length_um,3.13621e+06
