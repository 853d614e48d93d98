name,figure,value
link_partition,bench_cycles,5418
link_partition,bench_events_per_cycle,5
link_partition,bench_latency_cycles,7
link_partition,cell_area_um2,370827
link_partition,core_area_um2,1.1655e+06
link_partition,die_area_um2,1.19883e+06
link_partition,excepted_endpoints,0
link_partition,exceptions,4
link_partition,hold_slack_ns,0.034626
link_partition,period_ns,8.474
link_partition,power_mw,9.6431
link_partition,setup_slack_ns,0.052844
link_partition,synth_cells,18580
link_partition,timed_endpoints,12344
link_partition,wire_length_um,1.30194e+06
