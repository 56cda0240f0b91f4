name,figure,value
rmt-base,bench_band_cycles,250
rmt-base,bench_busy_from_ns,647969
rmt-base,bench_busy_to_ns,669518
rmt-base,bench_cycles,167290
rmt-base,bench_debug_wait_max,11
rmt-base,bench_pixel_stalls,0
rmt-base,bench_record_latency,640
rmt-base,bench_run_from_ns,2589
rmt-base,bench_run_to_ns,1.09037e+06
rmt-base,cell_area_um2,795957
rmt-base,core_area_um2,2.62907e+06
rmt-base,die_area_um2,2.78178e+06
rmt-base,excepted_endpoints,1250
rmt-base,exceptions,13
rmt-base,hold_slack_ns,0.051736
rmt-base,max_delays_ns,26.734
rmt-base,period_ns,6.734
rmt-base,power_mw,17.8585
rmt-base,power_over_bound_mw,-3.14152
rmt-base,setup_slack_ns,0.263475
rmt-base,synth_cells,30616
rmt-base,timed_endpoints,64677
rmt-base,wire_length_um,2.75441e+06
rmt-base118,bench_band_cycles,248
rmt-base118,bench_busy_from_ns,809349
rmt-base118,bench_busy_to_ns,836284
rmt-base118,bench_cycles,167223
rmt-base118,bench_debug_wait_max,13
rmt-base118,bench_pixel_stalls,0
rmt-base118,bench_record_latency,640
rmt-base118,bench_run_from_ns,2672
rmt-base118,bench_run_to_ns,1.36247e+06
rmt-base118,cell_area_um2,795957
rmt-base118,core_area_um2,2.62907e+06
rmt-base118,die_area_um2,2.78178e+06
rmt-base118,excepted_endpoints,1250
rmt-base118,exceptions,13
rmt-base118,hold_slack_ns,0.051736
rmt-base118,max_delays_ns,28.417
rmt-base118,period_ns,8.417
rmt-base118,power_mw,14.3348
rmt-base118,power_over_bound_mw,-6.66521
rmt-base118,setup_slack_ns,1.94647
rmt-base118,synth_cells,30616
rmt-base118,timed_endpoints,64677
rmt-base118,wire_length_um,2.75441e+06
rmt-compact,bench_cycles,137974
rmt-compact,bench_debug_wait_max,1
rmt-compact,bench_pixel_stalls,0
rmt-compact,bench_record_latency,640
rmt-compact,cell_area_um2,772448
rmt-compact,core_area_um2,2.42514e+06
rmt-compact,die_area_um2,2.57191e+06
rmt-compact,excepted_endpoints,1250
rmt-compact,exceptions,13
rmt-compact,hold_slack_ns,0.06877
rmt-compact,max_delays_ns,28.417
rmt-compact,period_ns,8.417
rmt-compact,setup_slack_ns,1.00067
rmt-compact,synth_cells,28480
rmt-compact,timed_endpoints,63348
rmt-compact,wire_length_um,2.62896e+06
rmt-eco,bench_band_cycles,250
rmt-eco,bench_busy_from_ns,647969
rmt-eco,bench_busy_to_ns,669518
rmt-eco,bench_cycles,167290
rmt-eco,bench_debug_wait_max,11
rmt-eco,bench_pixel_stalls,0
rmt-eco,bench_record_latency,640
rmt-eco,bench_run_from_ns,2589
rmt-eco,bench_run_to_ns,1.09037e+06
rmt-eco,cell_area_um2,798078
rmt-eco,core_area_um2,2.62907e+06
rmt-eco,die_area_um2,2.78178e+06
rmt-eco,eco_cells,184
rmt-eco,excepted_endpoints,1264
rmt-eco,exceptions,13
rmt-eco,hold_slack_ns,0.05177
rmt-eco,max_delays_ns,26.734
rmt-eco,period_ns,6.734
rmt-eco,power_mw,17.8772
rmt-eco,setup_slack_ns,0.268951
rmt-eco,synth_cells,30701
rmt-eco,timed_endpoints,64787
rmt-eco,wire_length_um,2.78696e+06
rmt-metal,bench_band_cycles,250
rmt-metal,bench_busy_from_ns,647969
rmt-metal,bench_busy_to_ns,669518
rmt-metal,bench_cycles,167290
rmt-metal,bench_debug_wait_max,11
rmt-metal,bench_pixel_stalls,0
rmt-metal,bench_record_latency,640
rmt-metal,bench_run_from_ns,2589
rmt-metal,bench_run_to_ns,1.09037e+06
rmt-metal,cell_area_um2,795957
rmt-metal,core_area_um2,2.62907e+06
rmt-metal,die_area_um2,2.78178e+06
rmt-metal,excepted_endpoints,1262
rmt-metal,exceptions,15
rmt-metal,hold_slack_ns,0.039452
rmt-metal,max_delays_ns,26.734
rmt-metal,period_ns,6.734
rmt-metal,power_mw,17.8836
rmt-metal,setup_slack_ns,0.266055
rmt-metal,synth_cells,30572
rmt-metal,timed_endpoints,64783
rmt-metal,wire_length_um,2.79155e+06
