name,figure,value
chk_lane,bench_bist_cycles,2566
chk_lane,bench_bytes_per_cycle,32
chk_lane,bench_cut_latency_cycles,11
chk_lane,bench_workload_end_ns,56733
chk_lane,bench_workload_start_ns,42168
chk_lane,cell_area_um2,2503.04
chk_lane,core_area_um2,10582.2
chk_lane,die_area_um2,10693
chk_lane,excepted_endpoints,3064
chk_lane,exceptions,21
chk_lane,hold_slack_ns,0.011939
chk_lane,max_delays_ns,5.889
chk_lane,period_ns,0.889
chk_lane,power_mw,65.2447
chk_lane,setup_slack_ns,0.018622
chk_lane,synth_cells,12565
chk_lane,timed_endpoints,19506
chk_lane,wire_length_um,225841
chk_top,bench_bist_cycles,2566
chk_top,bench_bytes_per_cycle,32
chk_top,bench_cut_latency_cycles,11
chk_top,bench_workload_end_ns,56733
chk_top,bench_workload_start_ns,42168
chk_top,cell_area_um2,1642.71
chk_top,core_area_um2,5450.35
chk_top,die_area_um2,50188.7
chk_top,excepted_endpoints,7974
chk_top,exceptions,29
chk_top,hold_slack_ns,0.012185
chk_top,max_delays_ns,5.889
chk_top,period_ns,0.889
chk_top,power_mw,266.347
chk_top,setup_slack_ns,0.047151
chk_top,synth_cells,7026
chk_top,timed_endpoints,12154
chk_top,wire_length_um,148440
