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
rmt-base,cell_area_um2,787798
rmt-base,core_area_um2,2.62907e+06
rmt-base,die_area_um2,2.78178e+06
rmt-base,excepted_endpoints,4964
rmt-base,exceptions,13
rmt-base,hold_slack_ns,0.050179
rmt-base,max_delays_ns,68.417
rmt-base,period_ns,8.417
rmt-base,power_mw,13.9266
rmt-base,power_over_bound_mw,-7.07336
rmt-base,setup_slack_ns,0.871749
rmt-base,synth_cells,30044
rmt-base,timed_endpoints,64674
rmt-base,wire_length_um,2.79327e+06
rmt-eco,bench_band_cycles,248
rmt-eco,bench_busy_from_ns,809349
rmt-eco,bench_busy_to_ns,836284
rmt-eco,bench_cycles,167223
rmt-eco,bench_debug_wait_max,13
rmt-eco,bench_pixel_stalls,0
rmt-eco,bench_record_latency,640
rmt-eco,bench_run_from_ns,2672
rmt-eco,bench_run_to_ns,1.36247e+06
rmt-eco,cell_area_um2,789616
rmt-eco,core_area_um2,2.62907e+06
rmt-eco,die_area_um2,2.78178e+06
rmt-eco,eco_cells,156
rmt-eco,excepted_endpoints,5014
rmt-eco,exceptions,13
rmt-eco,hold_slack_ns,0.048546
rmt-eco,max_delays_ns,68.417
rmt-eco,period_ns,8.417
rmt-eco,power_mw,13.9314
rmt-eco,setup_slack_ns,0.266732
rmt-eco,synth_cells,30173
rmt-eco,timed_endpoints,64777
rmt-eco,wire_length_um,2.81992e+06
rmt-metal,bench_band_cycles,248
rmt-metal,bench_busy_from_ns,809349
rmt-metal,bench_busy_to_ns,836284
rmt-metal,bench_cycles,167223
rmt-metal,bench_debug_wait_max,13
rmt-metal,bench_pixel_stalls,0
rmt-metal,bench_record_latency,640
rmt-metal,bench_run_from_ns,2672
rmt-metal,bench_run_to_ns,1.36247e+06
rmt-metal,cell_area_um2,787798
rmt-metal,core_area_um2,2.62907e+06
rmt-metal,die_area_um2,2.78178e+06
rmt-metal,excepted_endpoints,5012
rmt-metal,exceptions,15
rmt-metal,hold_slack_ns,0.033186
rmt-metal,max_delays_ns,68.417
rmt-metal,period_ns,8.417
rmt-metal,power_mw,13.9474
rmt-metal,setup_slack_ns,0.780596
rmt-metal,synth_cells,30109
rmt-metal,timed_endpoints,64780
rmt-metal,wire_length_um,2.82762e+06
