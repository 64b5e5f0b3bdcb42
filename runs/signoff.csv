name,figure,value
ec_lane,bench_cycles,51160
ec_lane,bench_ident_cycles,45206
ec_lane,bench_lanes,3
ec_lane,bench_ref_latency_cycles,13
ec_lane,bench_rx_latency_cycles,2
ec_lane,bench_switch_cycles,5
ec_lane,bench_workload_end_ns,503901
ec_lane,bench_workload_start_ns,4223
ec_lane,cell_area_um2,117437
ec_lane,core_area_um2,269190
ec_lane,die_area_um2,382612
ec_lane,excepted_endpoints,0
ec_lane,exceptions,1
ec_lane,hold_slack_ns,0.059126
ec_lane,period_ns,9.76562
ec_lane,power_mw,5.9789
ec_lane,setup_slack_ns,0.857582
ec_lane,synth_cells,8464
ec_lane,timed_endpoints,2997
ec_lane,wire_length_um,412746
