name,figure,value
thames_dhr,bench_cycles,5667
thames_dhr,bench_hit_draw_cycles,32
thames_dhr,bench_hit_latency_cycles,7
thames_dhr,bench_miss_head_cycles_lost,26
thames_dhr,bench_nonconforming_draw_cycles,56
thames_dhr,bench_workload_end_ns,5183
thames_dhr,bench_workload_start_ns,1976
thames_dhr,cell_area_um2,11718.8
thames_dhr,core_area_um2,45722.9
thames_dhr,die_area_um2,47038.6
thames_dhr,excepted_endpoints,2668
thames_dhr,exceptions,14
thames_dhr,hold_slack_ns,0.000325
thames_dhr,max_delays_ns,16.176
thames_dhr,period_ns,1.176
thames_dhr,power_mw,125.164
thames_dhr,setup_slack_ns,0.015609
thames_dhr,synth_cells,65632
thames_dhr,timed_endpoints,56789
thames_dhr,wire_length_um,948827
