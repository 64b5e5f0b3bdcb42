name,figure,value
ec_lane,cell_area_um2,109664
ec_lane,core_area_um2,257091
ec_lane,die_area_um2,370368
ec_lane,excepted_endpoints,0
ec_lane,exceptions,1
ec_lane,hold_slack_ns,0.082989
ec_lane,period_ns,9.76562
ec_lane,power_mw,6.31745
ec_lane,setup_slack_ns,0.648799
ec_lane,synth_cells,7644
ec_lane,timed_endpoints,2997
ec_lane,wire_length_um,349243
sentosa_ec,bench_cycles,51160
sentosa_ec,bench_ident_cycles,45206
sentosa_ec,bench_lanes,3
sentosa_ec,bench_ref_latency_cycles,13
sentosa_ec,bench_rx_latency_cycles,2
sentosa_ec,bench_switch_cycles,5
sentosa_ec,bench_workload_end_ns,503901
sentosa_ec,bench_workload_start_ns,4223
sentosa_ec,cell_area_um2,738914
sentosa_ec,core_area_um2,2.89448e+06
sentosa_ec,die_area_um2,2.96694e+06
sentosa_ec,excepted_endpoints,406
sentosa_ec,exceptions,32
sentosa_ec,hold_slack_ns,0.189464
sentosa_ec,ident_work,135618
sentosa_ec,max_delays_ns,9.76562
sentosa_ec,period_ns,9.76562
sentosa_ec,power_mw,71.7131
sentosa_ec,setup_slack_ns,0.520108
sentosa_ec,synth_cells,43186
sentosa_ec,timed_endpoints,27898
sentosa_ec,wire_length_um,2.78106e+06
sentosa_ec_rev2,bench_cycles,51160
sentosa_ec_rev2,bench_ident_cycles,45207
sentosa_ec_rev2,bench_lanes,3
sentosa_ec_rev2,bench_ref_latency_cycles,13
sentosa_ec_rev2,bench_rx_latency_cycles,2
sentosa_ec_rev2,bench_switch_cycles,5
sentosa_ec_rev2,bench_workload_end_ns,504096
sentosa_ec_rev2,bench_workload_start_ns,4343
sentosa_ec_rev2,cell_area_um2,738914
sentosa_ec_rev2,core_area_um2,2.89448e+06
sentosa_ec_rev2,die_area_um2,2.96694e+06
sentosa_ec_rev2,excepted_endpoints,410
sentosa_ec_rev2,exceptions,32
sentosa_ec_rev2,hold_slack_ns,0.188859
sentosa_ec_rev2,ident_work,135621
sentosa_ec_rev2,max_delays_ns,9.76562
sentosa_ec_rev2,period_ns,9.76562
sentosa_ec_rev2,power_mw,71.8163
sentosa_ec_rev2,setup_slack_ns,0.517602
sentosa_ec_rev2,synth_cells,43295
sentosa_ec_rev2,timed_endpoints,27948
sentosa_ec_rev2,wire_length_um,2.82758e+06
