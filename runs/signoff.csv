name,figure,value
ege_slice,bench_cycles,3656
ege_slice,bench_first_ready_cycles,4
ege_slice,bench_hit_latency_cycles,73
ege_slice,bench_ring_write_spacing,7
ege_slice,bench_rows_per_kcycle,2000
ege_slice,bench_staging_cover_cycles,52
ege_slice,bench_workload_end_ns,2910
ege_slice,bench_workload_start_ns,1091
ege_slice,cell_area_um2,6108.68
ege_slice,core_area_um2,16435.7
ege_slice,die_area_um2,16460.2
ege_slice,excepted_endpoints,64
ege_slice,exceptions,9
ege_slice,hold_slack_ns,0.002319
ege_slice,max_delays_ns,5.888
ege_slice,period_ns,0.888
ege_slice,power_mw,51.667
ege_slice,setup_slack_ns,0.005936
ege_slice,synth_cells,36446
ege_slice,timed_endpoints,31611
ege_slice,wire_length_um,303367
