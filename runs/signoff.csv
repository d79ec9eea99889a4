name,figure,value
thames_dhr,bench_cycles,5667
thames_dhr,bench_hit_draw_cycles,32
thames_dhr,bench_hit_latency_cycles,7
thames_dhr,bench_miss_head_cycles_lost,26
thames_dhr,bench_nonconforming_draw_cycles,56
thames_dhr,bench_workload_end_ns,5183
thames_dhr,bench_workload_start_ns,1976
thames_dhr,cell_area_um2,11718.7
thames_dhr,core_area_um2,45722.9
thames_dhr,die_area_um2,47038.6
thames_dhr,excepted_endpoints,2668
thames_dhr,exceptions,14
thames_dhr,hold_slack_ns,0.000298
thames_dhr,max_delays_ns,16.176
thames_dhr,period_ns,1.176
thames_dhr,power_mw,125.165
thames_dhr,setup_slack_ns,0.015433
thames_dhr,synth_cells,64449
thames_dhr,timed_endpoints,56789
thames_dhr,wire_length_um,948829
thames_dhr_eco,bench_cycles,5667
thames_dhr_eco,bench_hit_draw_cycles,32
thames_dhr_eco,bench_hit_latency_cycles,7
thames_dhr_eco,bench_late_bindings_after_clear,64
thames_dhr_eco,bench_late_flagged_draw_cycles,32
thames_dhr_eco,bench_late_hit_draw_cycles,32
thames_dhr_eco,bench_late_hit_latency_cycles,7
thames_dhr_eco,bench_late_workload_end_ns,53233
thames_dhr_eco,bench_late_workload_start_ns,49481
thames_dhr_eco,bench_miss_head_cycles_lost,26
thames_dhr_eco,bench_nonconforming_draw_cycles,56
thames_dhr_eco,bench_workload_end_ns,5183
thames_dhr_eco,bench_workload_start_ns,1976
thames_dhr_eco,cell_area_um2,12184
thames_dhr_eco,core_area_um2,45722.9
thames_dhr_eco,die_area_um2,47038.6
thames_dhr_eco,excepted_endpoints,2676
thames_dhr_eco,exceptions,14
thames_dhr_eco,hold_slack_ns,0.005042
thames_dhr_eco,max_delays_ns,16.176
thames_dhr_eco,period_ns,1.176
thames_dhr_eco,power_mw,126.632
thames_dhr_eco,setup_slack_ns,0.00324
thames_dhr_eco,synth_cells,68498
thames_dhr_eco,timed_endpoints,58613
thames_dhr_eco,wire_length_um,1.0259e+06
