name,figure,value
ec_lane,cell_area_um2,110081
ec_lane,core_area_um2,257091
ec_lane,die_area_um2,370368
ec_lane,excepted_endpoints,0
ec_lane,exceptions,1
ec_lane,hold_slack_ns,0.084245
ec_lane,period_ns,9.76562
ec_lane,power_mw,6.77302
ec_lane,setup_slack_ns,0.319834
ec_lane,synth_cells,7644
ec_lane,timed_endpoints,4239
ec_lane,wire_length_um,345228
ec_lane_nominal,cell_area_um2,110081
ec_lane_nominal,core_area_um2,257091
ec_lane_nominal,die_area_um2,370368
ec_lane_nominal,excepted_endpoints,0
ec_lane_nominal,exceptions,1
ec_lane_nominal,hold_slack_ns,0.084245
ec_lane_nominal,period_ns,9.76562
ec_lane_nominal,power_mw,6.15744
ec_lane_nominal,setup_slack_ns,0.319834
ec_lane_nominal,synth_cells,7644
ec_lane_nominal,timed_endpoints,4239
ec_lane_nominal,wire_length_um,345228
sentosa_ec,bench_cycles,51160
sentosa_ec,bench_ident_cycles,45206
sentosa_ec,bench_lanes,3
sentosa_ec,bench_ref_latency_cycles,13
sentosa_ec,bench_rx_latency_cycles,2
sentosa_ec,bench_switch_cycles,5
sentosa_ec,bench_workload_end_ns,504214
sentosa_ec,bench_workload_start_ns,4463
sentosa_ec,cell_area_um2,745031
sentosa_ec,core_area_um2,2.89448e+06
sentosa_ec,die_area_um2,2.96694e+06
sentosa_ec,excepted_endpoints,606
sentosa_ec,exceptions,32
sentosa_ec,hold_slack_ns,0.201985
sentosa_ec,ident_work,135618
sentosa_ec,max_delays_ns,9.76562
sentosa_ec,period_ns,9.76562
sentosa_ec,power_mw,79.5225
sentosa_ec,setup_slack_ns,0.266758
sentosa_ec,synth_cells,43393
sentosa_ec,timed_endpoints,35409
sentosa_ec,wire_length_um,2.87327e+06
sentosa_ec_l4,bench_cycles,40542
sentosa_ec_l4,bench_ident_cycles,34588
sentosa_ec_l4,bench_lanes,4
sentosa_ec_l4,bench_ref_latency_cycles,13
sentosa_ec_l4,bench_rx_latency_cycles,2
sentosa_ec_l4,bench_switch_cycles,5
sentosa_ec_l4,bench_workload_end_ns,400532
sentosa_ec_l4,bench_workload_start_ns,4463
sentosa_ec_l4,cell_area_um2,754593
sentosa_ec_l4,core_area_um2,3.34079e+06
sentosa_ec_l4,die_area_um2,3.41834e+06
sentosa_ec_l4,excepted_endpoints,606
sentosa_ec_l4,exceptions,32
sentosa_ec_l4,hold_slack_ns,0.084224
sentosa_ec_l4,ident_work,138352
sentosa_ec_l4,max_delays_ns,9.76562
sentosa_ec_l4,period_ns,9.76562
sentosa_ec_l4,power_mw,88.4277
sentosa_ec_l4,setup_slack_ns,0.303576
sentosa_ec_l4,synth_cells,42468
sentosa_ec_l4,timed_endpoints,36915
sentosa_ec_l4,wire_length_um,2.98247e+06
