name,figure,value
rmt-base,bench_band_cycles,247
rmt-base,bench_cycles,167223
rmt-base,bench_debug_wait_max,14
rmt-base,bench_pixel_stalls,0
rmt-base,bench_record_latency,640
rmt-base,cell_area_um2,839485
rmt-base,core_area_um2,2.62907e+06
rmt-base,die_area_um2,2.78178e+06
rmt-base,excepted_endpoints,2488
rmt-base,exceptions,12
rmt-base,hold_slack_ns,0.120778
rmt-base,max_delays_ns,68.417
rmt-base,period_ns,8.417
rmt-base,power_mw,18.5236
rmt-base,setup_slack_ns,1.10532
rmt-base,synth_cells,31870
rmt-base,timed_endpoints,37766
rmt-base,wire_length_um,2.73945e+06
