name,figure,value
ege_slice,bench_cycles,3656
ege_slice,bench_first_ready_cycles,4
ege_slice,bench_hit_latency_cycles,73
ege_slice,bench_ring_write_spacing,7
ege_slice,bench_rows_per_kcycle,2000
ege_slice,bench_staging_cover_cycles,52
ege_slice,bench_workload_end_ns,2910
ege_slice,bench_workload_start_ns,1091
ege_slice,cell_area_um2,6065.19
ege_slice,core_area_um2,16435.7
ege_slice,die_area_um2,16460.2
ege_slice,excepted_endpoints,64
ege_slice,exceptions,9
ege_slice,hold_slack_ns,0.00372
ege_slice,max_delays_ns,5.888
ege_slice,period_ns,0.888
ege_slice,power_mw,51.5257
ege_slice,setup_slack_ns,0.004558
ege_slice,synth_cells,36801
ege_slice,timed_endpoints,31467
ege_slice,wire_length_um,297259
ege_top,bench_cycles,3656
ege_top,bench_first_ready_cycles,4
ege_top,bench_hit_latency_cycles,73
ege_top,bench_ring_write_spacing,7
ege_top,bench_rows_per_kcycle,2000
ege_top,bench_staging_cover_cycles,52
ege_top,bench_workload_end_ns,2910
ege_top,bench_workload_start_ns,1091
ege_top,cell_area_um2,8936.27
ege_top,core_area_um2,160216
ege_top,die_area_um2,160692
ege_top,excepted_endpoints,272
ege_top,exceptions,9
ege_top,hold_slack_ns,0.006899
ege_top,max_delays_ns,5.888
ege_top,period_ns,0.888
ege_top,power_mw,459.175
ege_top,setup_slack_ns,0.009039
ege_top,synth_cells,42965
ege_top,timed_endpoints,46842
ege_top,wire_length_um,1.21859e+06
