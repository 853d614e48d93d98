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
link_partition,cell_area_um2,370827
link_partition,core_area_um2,1.1655e+06
link_partition,die_area_um2,1.19883e+06
link_partition,excepted_endpoints,0
link_partition,exceptions,4
link_partition,hold_slack_ns,0.034626
link_partition,period_ns,8.474
link_partition,power_mw,8.36823
link_partition,setup_slack_ns,0.052844
link_partition,synth_cells,18580
link_partition,timed_endpoints,12344
link_partition,wire_length_um,1.30194e+06
