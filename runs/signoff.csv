name,figure,value
nhr_slice,bench_cycles,6188
nhr_slice,bench_hit_latency_cycles,10
nhr_slice,bench_lookup_gps,4.808
nhr_slice,bench_miss_pct,4.06
nhr_slice,bench_peak_gps,8
nhr_slice,bench_random_gps,6.535
nhr_slice,bench_shift_end_ns,38604.9
nhr_slice,bench_shift_start_ns,3
nhr_slice,bench_workload_end_ns,5285
nhr_slice,bench_workload_start_ns,2085
nhr_slice,cell_area_um2,3336.92
nhr_slice,core_area_um2,18576.4
nhr_slice,die_area_um2,19182.3
nhr_slice,excepted_endpoints,0
nhr_slice,exceptions,3
nhr_slice,hold_slack_ns,0.009968
nhr_slice,period_ns,1
nhr_slice,power_mw,45.6283
nhr_slice,setup_slack_ns,0.026242
nhr_slice,synth_cells,23058
nhr_slice,timed_endpoints,25869
nhr_slice,wire_length_um,201921
nhr_top,bench_cycles,6188
nhr_top,bench_hit_latency_cycles,10
nhr_top,bench_lookup_gps,4.808
nhr_top,bench_miss_pct,4.06
nhr_top,bench_peak_gps,8
nhr_top,bench_random_gps,6.535
nhr_top,bench_shift_end_ns,38604.9
nhr_top,bench_shift_start_ns,3
nhr_top,bench_workload_end_ns,5285
nhr_top,bench_workload_start_ns,2085
