name,figure,value
rop_slice,bench_idle_end_ns,7564.2
rop_slice,bench_idle_start_ns,7008.7
rop_slice,bench_new_tile_samples_per_clock,5.269
rop_slice,bench_samples_per_clock,32
rop_slice,bench_window_end_ns,6656.6
rop_slice,bench_window_start_ns,2212.6
rop_slice,cell_area_um2,5739.43
rop_slice,core_area_um2,20215.6
rop_slice,die_area_um2,20407.3
rop_slice,excepted_endpoints,0
rop_slice,exceptions,4
rop_slice,hold_slack_ns,0.013794
rop_slice,period_ns,1.111
rop_slice,power_mw,41.0039
rop_slice,setup_slack_ns,0.035724
rop_slice,synth_cells,28013
rop_slice,timed_endpoints,39370
rop_slice,wire_length_um,431290
rop_top,bench_idle_end_ns,7564.2
rop_top,bench_idle_start_ns,7008.7
rop_top,bench_new_tile_samples_per_clock,5.269
rop_top,bench_samples_per_clock,32
rop_top,bench_window_end_ns,6656.6
rop_top,bench_window_start_ns,2212.6
rop_top,cell_area_um2,8502.34
rop_top,core_area_um2,224369
rop_top,die_area_um2,225469
rop_top,excepted_endpoints,1488
rop_top,exceptions,18
rop_top,hold_slack_ns,0.015026
rop_top,max_delays_ns,11.111
rop_top,multicycles,17
rop_top,period_ns,1.111
rop_top,power_mw,339.534
rop_top,setup_slack_ns,0.050192
rop_top,synth_cells,22786
rop_top,timed_endpoints,56300
rop_top,wire_length_um,1.00086e+06
rop_top_eco1,bench_idle_end_ns,7564.2
rop_top_eco1,bench_idle_start_ns,7008.7
rop_top_eco1,bench_new_tile_samples_per_clock,5.269
rop_top_eco1,bench_samples_per_clock,32
rop_top_eco1,bench_window_end_ns,6656.6
rop_top_eco1,bench_window_start_ns,2212.6
rop_top_eco1,cell_area_um2,8506.6
rop_top_eco1,core_area_um2,224369
rop_top_eco1,die_area_um2,225469
rop_top_eco1,excepted_endpoints,1490
rop_top_eco1,exceptions,18
rop_top_eco1,hold_slack_ns,0.015026
rop_top_eco1,max_delays_ns,11.111
rop_top_eco1,multicycles,17
rop_top_eco1,period_ns,1.111
rop_top_eco1,power_mw,339.542
rop_top_eco1,setup_slack_ns,0.03766
rop_top_eco1,synth_cells,22768
rop_top_eco1,timed_endpoints,56316
rop_top_eco1,wire_length_um,1.00405e+06
