name,figure,value
hunter_sync,bench_cycles_per_sample,9
hunter_sync,bench_full_load_end_ns,1.39129e+06
hunter_sync,bench_full_load_start_ns,727322
hunter_sync,bench_idle_end_ns,1.63433e+06
hunter_sync,bench_idle_start_ns,1.39329e+06
hunter_sync,bench_pilot_latency_cycles,18
hunter_sync,bench_sample_latency_cycles,15
hunter_sync,cell_area_um2,797376
hunter_sync,core_area_um2,7.27396e+06
hunter_sync,die_area_um2,7.39613e+06
hunter_sync,excepted_endpoints,8076
hunter_sync,exceptions,17
hunter_sync,hold_slack_ns,0.055204
hunter_sync,max_delays_ns,12
hunter_sync,period_ns,12.152
hunter_sync,power_mw,43.1998
hunter_sync,setup_slack_ns,0.025238
hunter_sync,synth_cells,70483
hunter_sync,timed_endpoints,34956
hunter_sync,wire_length_um,3.47987e+06
