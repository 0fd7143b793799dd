name,figure,value
ormara_mc,bench_axi_read_beats_per_kcycle,998.2
ormara_mc,bench_axi_write_beats_per_kcycle,993
ormara_mc,bench_cycles,42529
ormara_mc,bench_dual_lookups_per_kcycle,999.2
ormara_mc,bench_hit_latency_cycles,10
ormara_mc,bench_lookups_per_kcycle,999
ormara_mc,bench_single_slice_lookups_per_kcycle,1000
ormara_mc,bench_workload_window_end_ns,16498
ormara_mc,bench_workload_window_start_ns,11498
ormara_mc,cell_area_um2,4572.81
ormara_mc,core_area_um2,179461
ormara_mc,die_area_um2,181563
ormara_mc,excepted_endpoints,1095
ormara_mc,exceptions,19
ormara_mc,hold_slack_ns,0.010482
ormara_mc,max_delays_ns,11.865
ormara_mc,multicycles,18
ormara_mc,period_ns,1.25
ormara_mc,power_mw,178.391
ormara_mc,setup_slack_ns,0.051044
ormara_mc,synth_cells,16437
ormara_mc,timed_endpoints,35326
ormara_mc,wire_length_um,650372
ormara_slice,bench_axi_read_beats_per_kcycle,998.2
ormara_slice,bench_axi_write_beats_per_kcycle,993
ormara_slice,bench_cycles,42529
ormara_slice,bench_dual_lookups_per_kcycle,999.2
ormara_slice,bench_hit_latency_cycles,10
ormara_slice,bench_lookups_per_kcycle,999
ormara_slice,bench_single_slice_lookups_per_kcycle,1000
ormara_slice,bench_workload_window_end_ns,16498
ormara_slice,bench_workload_window_start_ns,11498
ormara_slice,cell_area_um2,4758.61
ormara_slice,core_area_um2,14864.6
ormara_slice,die_area_um2,15397.2
ormara_slice,excepted_endpoints,8
ormara_slice,exceptions,5
ormara_slice,hold_slack_ns,0.012918
ormara_slice,multicycles,15
ormara_slice,period_ns,1.25
ormara_slice,power_mw,20.7969
ormara_slice,setup_slack_ns,0.056091
ormara_slice,synth_cells,22152
ormara_slice,timed_endpoints,27904
ormara_slice,wire_length_um,356767
