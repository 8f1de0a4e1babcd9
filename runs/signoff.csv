name,figure,value
chk_lane,bench_bist_cycles,2566
chk_lane,bench_bytes_per_cycle,32
chk_lane,bench_cut_latency_cycles,11
chk_lane,bench_workload_end_ns,56733
chk_lane,bench_workload_start_ns,42168
chk_lane,cell_area_um2,2447.37
chk_lane,core_area_um2,10587.2
chk_lane,die_area_um2,10702.9
chk_lane,excepted_endpoints,2454
chk_lane,exceptions,21
chk_lane,hold_slack_ns,0.00803
chk_lane,max_delays_ns,5.889
chk_lane,period_ns,0.889
chk_lane,power_mw,42.5644
chk_lane,setup_slack_ns,0.012402
chk_lane,synth_cells,12902
chk_lane,timed_endpoints,19730
chk_lane,wire_length_um,231735
chk_lane_1_4,bench_bist_cycles,2566
chk_lane_1_4,bench_bytes_per_cycle,32
chk_lane_1_4,bench_cut_latency_cycles,11
chk_lane_1_4,bench_workload_end_ns,56733
chk_lane_1_4,bench_workload_start_ns,42168
chk_lane_1_4,cell_area_um2,2515.08
chk_lane_1_4,core_area_um2,10587.2
chk_lane_1_4,die_area_um2,10702.9
chk_lane_1_4,excepted_endpoints,2430
chk_lane_1_4,exceptions,21
chk_lane_1_4,hold_slack_ns,0.008453
chk_lane_1_4,max_delays_ns,5.889
chk_lane_1_4,period_ns,0.889
chk_lane_1_4,power_mw,48.6161
chk_lane_1_4,setup_slack_ns,0.025707
chk_lane_1_4,synth_cells,12725
chk_lane_1_4,timed_endpoints,19560
chk_lane_1_4,wire_length_um,230533
chk_top,bench_bist_cycles,2566
chk_top,bench_bytes_per_cycle,32
chk_top,bench_cut_latency_cycles,11
chk_top,bench_workload_end_ns,56733
chk_top,bench_workload_start_ns,42168
chk_top,cell_area_um2,1313.09
chk_top,core_area_um2,4518.75
chk_top,die_area_um2,49468.4
chk_top,excepted_endpoints,4452
chk_top,exceptions,29
chk_top,hold_slack_ns,0.000829
chk_top,max_delays_ns,5.889
chk_top,period_ns,0.889
chk_top,power_mw,173.361
chk_top,setup_slack_ns,0.078163
chk_top,synth_cells,6970
chk_top,timed_endpoints,12403
chk_top,wire_length_um,115400
chk_top_1_4,bench_bist_cycles,2566
chk_top_1_4,bench_bytes_per_cycle,32
chk_top_1_4,bench_cut_latency_cycles,11
chk_top_1_4,bench_workload_end_ns,56733
chk_top_1_4,bench_workload_start_ns,42168
chk_top_1_4,cell_area_um2,1291.35
chk_top_1_4,core_area_um2,4518.75
chk_top_1_4,die_area_um2,49468.4
chk_top_1_4,excepted_endpoints,4398
chk_top_1_4,exceptions,29
chk_top_1_4,hold_slack_ns,0.009943
chk_top_1_4,max_delays_ns,5.889
chk_top_1_4,period_ns,0.889
chk_top_1_4,power_mw,198.926
chk_top_1_4,setup_slack_ns,0.076506
chk_top_1_4,synth_cells,6720
chk_top_1_4,timed_endpoints,12181
chk_top_1_4,wire_length_um,117805
