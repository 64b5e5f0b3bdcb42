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
sentosa_ec,bench_cycles,51160
sentosa_ec,bench_ident_cycles,45206
sentosa_ec,bench_lanes,3
sentosa_ec,bench_ref_latency_cycles,13
sentosa_ec,bench_rx_latency_cycles,2
sentosa_ec,bench_switch_cycles,5
sentosa_ec,bench_workload_end_ns,503901
sentosa_ec,bench_workload_start_ns,4223
sentosa_ec,cell_area_um2,910680
sentosa_ec,core_area_um2,3.22285e+06
sentosa_ec,die_area_um2,3.3041e+06
sentosa_ec,excepted_endpoints,406
sentosa_ec,exceptions,32
sentosa_ec,hold_slack_ns,0.183109
sentosa_ec,ident_work,135618
sentosa_ec,max_delays_ns,9.76562
sentosa_ec,period_ns,9.76562
sentosa_ec,power_mw,79.736
sentosa_ec,setup_slack_ns,0.557368
sentosa_ec,synth_cells,57630
sentosa_ec,timed_endpoints,30635
sentosa_ec,wire_length_um,3.44143e+06
