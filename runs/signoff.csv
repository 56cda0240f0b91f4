name,figure,value
rmt-base,bench_band_cycles,248
rmt-base,bench_busy_from_ns,809349
rmt-base,bench_busy_to_ns,836284
rmt-base,bench_cycles,167223
rmt-base,bench_debug_wait_max,13
rmt-base,bench_pixel_stalls,0
rmt-base,bench_record_latency,640
rmt-base,bench_run_from_ns,2672
rmt-base,bench_run_to_ns,1.36247e+06
rmt-base,cell_area_um2,783781
rmt-base,core_area_um2,2.62907e+06
rmt-base,die_area_um2,2.78178e+06
rmt-base,excepted_endpoints,2488
rmt-base,exceptions,12
rmt-base,hold_slack_ns,0.078372
rmt-base,max_delays_ns,68.417
rmt-base,period_ns,8.417
rmt-base,power_mw,13.8638
rmt-base,power_over_bound_mw,-7.13625
rmt-base,setup_slack_ns,1.09834
rmt-base,synth_cells,30044
rmt-base,timed_endpoints,37894
rmt-base,wire_length_um,2.76067e+06
rmt-eco,bench_band_cycles,248
rmt-eco,bench_busy_from_ns,809349
rmt-eco,bench_busy_to_ns,836284
rmt-eco,bench_cycles,167223
rmt-eco,bench_debug_wait_max,13
rmt-eco,bench_pixel_stalls,0
rmt-eco,bench_record_latency,640
rmt-eco,bench_run_from_ns,2672
rmt-eco,bench_run_to_ns,1.36247e+06
rmt-eco,cell_area_um2,785599
rmt-eco,core_area_um2,2.62907e+06
rmt-eco,die_area_um2,2.78178e+06
rmt-eco,eco_cells,156
rmt-eco,excepted_endpoints,2514
rmt-eco,exceptions,12
rmt-eco,hold_slack_ns,0.077331
rmt-eco,max_delays_ns,68.417
rmt-eco,period_ns,8.417
rmt-eco,power_mw,13.87
rmt-eco,setup_slack_ns,0.383436
rmt-eco,synth_cells,30173
rmt-eco,timed_endpoints,37955
rmt-eco,wire_length_um,2.7878e+06
