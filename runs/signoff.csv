name,figure,value
scc_partition,bench_events_per_ns,1.7439
scc_partition,cell_area_um2,1732.28
scc_partition,core_area_um2,7636.65
scc_partition,die_area_um2,7925.92
scc_partition,excepted_endpoints,0
scc_partition,exceptions,1
scc_partition,hold_slack_ns,0.016921
scc_partition,period_ns,1.111
scc_partition,power_mw,18.0553
scc_partition,setup_slack_ns,0.135808
scc_partition,synth_cells,11316
scc_partition,timed_endpoints,7584
scc_partition,wire_length_um,115534
