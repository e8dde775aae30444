name,figure,value
leakage_canceller,bench_cycles,36035
leakage_canceller,bench_cycles_per_bin,2
leakage_canceller,bench_latency_cycles,15
leakage_canceller,bench_workload_end_ns,24144
leakage_canceller,bench_workload_start_ns,18719
leakage_canceller,cell_area_um2,6408.36
leakage_canceller,core_area_um2,22501
leakage_canceller,die_area_um2,23227.7
leakage_canceller,excepted_endpoints,215
leakage_canceller,exceptions,11
leakage_canceller,hold_slack_ns,0.004697
leakage_canceller,max_delays_ns,0.678
leakage_canceller,period_ns,0.678
leakage_canceller,power_mw,41.4033
leakage_canceller,setup_slack_ns,0.023502
leakage_canceller,synth_cells,37633
leakage_canceller,timed_endpoints,28822
leakage_canceller,wire_length_um,345599
