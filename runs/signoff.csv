name,figure,value
stats_slice,bench_cycles,34340
stats_slice,bench_idle_end_ns,26562.9
stats_slice,bench_idle_start_ns,24676.9
stats_slice,bench_pd_row_cycles,3900
stats_slice,bench_peak_end_ns,8519.53
stats_slice,bench_peak_start_ns,4660.78
stats_slice,bench_pixel_stall_cycles,0
stats_slice,cell_area_um2,3440.05
stats_slice,core_area_um2,14183.7
stats_slice,die_area_um2,14734.1
stats_slice,excepted_endpoints,12
stats_slice,exceptions,13
stats_slice,hold_slack_ns,0.005237
stats_slice,max_delays_ns,10.9434
stats_slice,period_ns,0.9434
stats_slice,power_mw,27.8863
stats_slice,setup_slack_ns,0.02086
stats_slice,synth_cells,23296
stats_slice,timed_endpoints,29992
stats_slice,wire_length_um,166191
stats_top,bench_cycles,34340
stats_top,bench_idle_end_ns,26562.9
stats_top,bench_idle_start_ns,24676.9
stats_top,bench_pd_row_cycles,3900
stats_top,bench_peak_end_ns,8519.53
stats_top,bench_peak_start_ns,4660.78
stats_top,bench_pixel_stall_cycles,0
stats_top,cell_area_um2,4300.87
stats_top,core_area_um2,88500.1
stats_top,die_area_um2,89824.9
stats_top,excepted_endpoints,3320
stats_top,exceptions,33
stats_top,hold_slack_ns,0.010033
stats_top,max_delays_ns,10.9434
stats_top,period_ns,0.9434
stats_top,power_mw,136.198
stats_top,setup_slack_ns,0.039068
stats_top,synth_cells,24879
stats_top,timed_endpoints,54736
stats_top,wire_length_um,251029
