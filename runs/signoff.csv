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
rmt-base,cell_area_um2,794473
rmt-base,core_area_um2,2.62907e+06
rmt-base,die_area_um2,2.78178e+06
rmt-base,excepted_endpoints,4964
rmt-base,exceptions,13
rmt-base,hold_slack_ns,0.060292
rmt-base,max_delays_ns,66.734
rmt-base,period_ns,6.734
rmt-base,power_mw,17.6691
rmt-base,power_over_bound_mw,-3.33092
rmt-base,setup_slack_ns,0.033548
rmt-base,synth_cells,30618
rmt-base,timed_endpoints,64762
rmt-base,wire_length_um,2.7162e+06
rmt-base118,bench_band_cycles,248
rmt-base118,bench_busy_from_ns,809349
rmt-base118,bench_busy_to_ns,836284
rmt-base118,bench_cycles,167223
rmt-base118,bench_debug_wait_max,13
rmt-base118,bench_pixel_stalls,0
rmt-base118,bench_record_latency,640
rmt-base118,bench_run_from_ns,2672
rmt-base118,bench_run_to_ns,1.36247e+06
rmt-base118,cell_area_um2,794473
rmt-base118,core_area_um2,2.62907e+06
rmt-base118,die_area_um2,2.78178e+06
rmt-base118,excepted_endpoints,4964
rmt-base118,exceptions,13
rmt-base118,hold_slack_ns,0.060292
rmt-base118,max_delays_ns,68.417
rmt-base118,period_ns,8.417
rmt-base118,power_mw,14.1824
rmt-base118,power_over_bound_mw,-6.81762
rmt-base118,setup_slack_ns,1.71655
rmt-base118,synth_cells,30618
rmt-base118,timed_endpoints,64762
rmt-base118,wire_length_um,2.7162e+06
rmt-compact,bench_cycles,137974
rmt-compact,bench_debug_wait_max,1
rmt-compact,bench_pixel_stalls,0
rmt-compact,bench_record_latency,640
rmt-compact,cell_area_um2,764020
rmt-compact,core_area_um2,2.42514e+06
rmt-compact,die_area_um2,2.57191e+06
rmt-compact,excepted_endpoints,4964
rmt-compact,exceptions,13
rmt-compact,hold_slack_ns,0.081679
rmt-compact,max_delays_ns,68.417
rmt-compact,period_ns,8.417
rmt-compact,setup_slack_ns,1.01774
rmt-compact,synth_cells,28341
rmt-compact,timed_endpoints,63433
rmt-compact,wire_length_um,2.65376e+06
rmt-eco,bench_band_cycles,250
rmt-eco,bench_busy_from_ns,647969
rmt-eco,bench_busy_to_ns,669518
rmt-eco,bench_cycles,167290
rmt-eco,bench_debug_wait_max,11
rmt-eco,bench_pixel_stalls,0
rmt-eco,bench_record_latency,640
rmt-eco,bench_run_from_ns,2589
rmt-eco,bench_run_to_ns,1.09037e+06
rmt-eco,cell_area_um2,796678
rmt-eco,core_area_um2,2.62907e+06
rmt-eco,die_area_um2,2.78178e+06
rmt-eco,eco_cells,196
rmt-eco,excepted_endpoints,5014
rmt-eco,exceptions,13
rmt-eco,hold_slack_ns,0.060703
rmt-eco,max_delays_ns,66.734
rmt-eco,period_ns,6.734
rmt-eco,power_mw,17.6892
rmt-eco,setup_slack_ns,0.051983
rmt-eco,synth_cells,30591
rmt-eco,timed_endpoints,64872
rmt-eco,wire_length_um,2.74675e+06
rmt-metal,bench_band_cycles,250
rmt-metal,bench_busy_from_ns,647969
rmt-metal,bench_busy_to_ns,669518
rmt-metal,bench_cycles,167290
rmt-metal,bench_debug_wait_max,11
rmt-metal,bench_pixel_stalls,0
rmt-metal,bench_record_latency,640
rmt-metal,bench_run_from_ns,2589
rmt-metal,bench_run_to_ns,1.09037e+06
rmt-metal,cell_area_um2,794473
rmt-metal,core_area_um2,2.62907e+06
rmt-metal,die_area_um2,2.78178e+06
rmt-metal,excepted_endpoints,5012
rmt-metal,exceptions,15
rmt-metal,hold_slack_ns,0.060942
rmt-metal,max_delays_ns,66.734
rmt-metal,period_ns,6.734
rmt-metal,power_mw,17.6955
rmt-metal,setup_slack_ns,0.029937
rmt-metal,synth_cells,30560
rmt-metal,timed_endpoints,64868
rmt-metal,wire_length_um,2.75764e+06
