name,figure,value
link_partition,bench_ahb_waits_link_commit,8
link_partition,bench_ahb_waits_link_register,7
link_partition,bench_ahb_waits_link_table_read,8
link_partition,bench_ahb_waits_local_commit,7
link_partition,bench_ahb_waits_local_register,6
link_partition,bench_ahb_waits_local_table_read,7
link_partition,bench_ahb_waits_port_enable,5
link_partition,bench_cycles,9100
link_partition,bench_events_per_cycle,5
link_partition,bench_latency_cycles,8
link_partition,bench_pair_latency_link0_link1,8
link_partition,bench_pair_latency_link0_link2,8
link_partition,bench_pair_latency_link0_link3,8
link_partition,bench_pair_latency_link0_local,7
link_partition,bench_pair_latency_link1_link0,8
link_partition,bench_pair_latency_link1_link2,8
link_partition,bench_pair_latency_link1_link3,8
link_partition,bench_pair_latency_link1_local,7
link_partition,bench_pair_latency_link2_link0,8
link_partition,bench_pair_latency_link2_link1,8
link_partition,bench_pair_latency_link2_link3,8
link_partition,bench_pair_latency_link2_local,7
link_partition,bench_pair_latency_link3_link0,8
link_partition,bench_pair_latency_link3_link1,8
link_partition,bench_pair_latency_link3_link2,8
link_partition,bench_pair_latency_link3_local,7
link_partition,bench_pair_latency_local_link0,8
link_partition,bench_pair_latency_local_link1,8
link_partition,bench_pair_latency_local_link2,8
link_partition,bench_pair_latency_local_link3,8
link_partition,cell_area_um2,355688
link_partition,core_area_um2,1.1655e+06
link_partition,die_area_um2,1.19883e+06
link_partition,excepted_endpoints,0
link_partition,exceptions,3
link_partition,hold_slack_ns,0.037401
link_partition,period_ns,8.474
link_partition,power_mw,5.85605
link_partition,setup_slack_ns,0.136888
link_partition,synth_cells,18584
link_partition,timed_endpoints,15022
link_partition,wire_length_um,1.31365e+06
link_partition-eco,bench_ahb_waits_link_commit,8
link_partition-eco,bench_ahb_waits_link_register,7
link_partition-eco,bench_ahb_waits_link_table_read,8
link_partition-eco,bench_ahb_waits_local_commit,7
link_partition-eco,bench_ahb_waits_local_register,6
link_partition-eco,bench_ahb_waits_local_table_read,7
link_partition-eco,bench_ahb_waits_port_enable,5
link_partition-eco,bench_cycles,9100
link_partition-eco,bench_events_per_cycle,5
link_partition-eco,bench_latency_cycles,8
link_partition-eco,bench_pair_latency_link0_link1,8
link_partition-eco,bench_pair_latency_link0_link2,8
link_partition-eco,bench_pair_latency_link0_link3,8
link_partition-eco,bench_pair_latency_link0_local,7
link_partition-eco,bench_pair_latency_link1_link0,8
link_partition-eco,bench_pair_latency_link1_link2,8
link_partition-eco,bench_pair_latency_link1_link3,8
link_partition-eco,bench_pair_latency_link1_local,7
link_partition-eco,bench_pair_latency_link2_link0,8
link_partition-eco,bench_pair_latency_link2_link1,8
link_partition-eco,bench_pair_latency_link2_link3,8
link_partition-eco,bench_pair_latency_link2_local,7
link_partition-eco,bench_pair_latency_link3_link0,8
link_partition-eco,bench_pair_latency_link3_link1,8
link_partition-eco,bench_pair_latency_link3_link2,8
link_partition-eco,bench_pair_latency_link3_local,7
link_partition-eco,bench_pair_latency_local_link0,8
link_partition-eco,bench_pair_latency_local_link1,8
link_partition-eco,bench_pair_latency_local_link2,8
link_partition-eco,bench_pair_latency_local_link3,8
link_partition-eco,cell_area_um2,374766
link_partition-eco,core_area_um2,1.1655e+06
link_partition-eco,die_area_um2,1.19883e+06
link_partition-eco,excepted_endpoints,0
link_partition-eco,exceptions,4
link_partition-eco,hold_slack_ns,0.04789
link_partition-eco,period_ns,8.474
link_partition-eco,power_mw,8.50891
link_partition-eco,setup_slack_ns,0.141401
link_partition-eco,synth_cells,18499
link_partition-eco,timed_endpoints,12344
link_partition-eco,wire_length_um,1.30388e+06
spike_router,bench_ahb_waits_link_commit,8
spike_router,bench_ahb_waits_link_register,7
spike_router,bench_ahb_waits_link_table_read,8
spike_router,bench_ahb_waits_local_commit,7
spike_router,bench_ahb_waits_local_register,6
spike_router,bench_ahb_waits_local_table_read,7
spike_router,bench_ahb_waits_port_enable,5
spike_router,bench_cycles,9100
spike_router,bench_events_per_cycle,5
spike_router,bench_latency_cycles,8
spike_router,bench_pair_latency_link0_link1,8
spike_router,bench_pair_latency_link0_link2,8
spike_router,bench_pair_latency_link0_link3,8
spike_router,bench_pair_latency_link0_local,7
spike_router,bench_pair_latency_link1_link0,8
spike_router,bench_pair_latency_link1_link2,8
spike_router,bench_pair_latency_link1_link3,8
spike_router,bench_pair_latency_link1_local,7
spike_router,bench_pair_latency_link2_link0,8
spike_router,bench_pair_latency_link2_link1,8
spike_router,bench_pair_latency_link2_link3,8
spike_router,bench_pair_latency_link2_local,7
spike_router,bench_pair_latency_link3_link0,8
spike_router,bench_pair_latency_link3_link1,8
spike_router,bench_pair_latency_link3_link2,8
spike_router,bench_pair_latency_link3_local,7
spike_router,bench_pair_latency_local_link0,8
spike_router,bench_pair_latency_local_link1,8
spike_router,bench_pair_latency_local_link2,8
spike_router,bench_pair_latency_local_link3,8
spike_router,cell_area_um2,540183
spike_router,core_area_um2,8.07565e+06
spike_router,die_area_um2,8.2134e+06
spike_router,events_per_second_millions,590.04
spike_router,excepted_endpoints,1340
spike_router,exceptions,28
spike_router,hold_slack_ns,0.03229
spike_router,max_delays_ns,68.474
spike_router,period_ns,8.474
spike_router,power_mw,42.0213
spike_router,setup_slack_ns,-0.445703
spike_router,synth_cells,18757
spike_router,timed_endpoints,19527
spike_router,wire_length_um,3.33642e+06
spike_router-eco,bench_ahb_waits_link_commit,8
spike_router-eco,bench_ahb_waits_link_register,7
spike_router-eco,bench_ahb_waits_link_table_read,8
spike_router-eco,bench_ahb_waits_local_commit,7
spike_router-eco,bench_ahb_waits_local_register,6
spike_router-eco,bench_ahb_waits_local_table_read,7
spike_router-eco,bench_ahb_waits_port_enable,5
spike_router-eco,bench_cycles,9100
spike_router-eco,bench_events_per_cycle,5
spike_router-eco,bench_latency_cycles,8
spike_router-eco,bench_pair_latency_link0_link1,8
spike_router-eco,bench_pair_latency_link0_link2,8
spike_router-eco,bench_pair_latency_link0_link3,8
spike_router-eco,bench_pair_latency_link0_local,7
spike_router-eco,bench_pair_latency_link1_link0,8
spike_router-eco,bench_pair_latency_link1_link2,8
spike_router-eco,bench_pair_latency_link1_link3,8
spike_router-eco,bench_pair_latency_link1_local,7
spike_router-eco,bench_pair_latency_link2_link0,8
spike_router-eco,bench_pair_latency_link2_link1,8
spike_router-eco,bench_pair_latency_link2_link3,8
spike_router-eco,bench_pair_latency_link2_local,7
spike_router-eco,bench_pair_latency_link3_link0,8
spike_router-eco,bench_pair_latency_link3_link1,8
spike_router-eco,bench_pair_latency_link3_link2,8
spike_router-eco,bench_pair_latency_link3_local,7
spike_router-eco,bench_pair_latency_local_link0,8
spike_router-eco,bench_pair_latency_local_link1,8
spike_router-eco,bench_pair_latency_local_link2,8
spike_router-eco,bench_pair_latency_local_link3,8
spike_router-eco,cell_area_um2,524441
spike_router-eco,core_area_um2,8.07565e+06
spike_router-eco,die_area_um2,8.2134e+06
spike_router-eco,events_per_second_millions,590.04
spike_router-eco,excepted_endpoints,1418
spike_router-eco,exceptions,29
spike_router-eco,hold_slack_ns,0.030824
spike_router-eco,max_delays_ns,68.474
spike_router-eco,period_ns,8.474
spike_router-eco,power_mw,56.046
spike_router-eco,setup_slack_ns,0.225948
spike_router-eco,synth_cells,20255
spike_router-eco,timed_endpoints,16252
spike_router-eco,wire_length_um,3.05556e+06
