name,figure,value
leakage_canceller,bench_cycles,36035
leakage_canceller,bench_cycles_per_bin,2
leakage_canceller,bench_latency_cycles,15
leakage_canceller,bench_workload_end_ns,24144
leakage_canceller,bench_workload_start_ns,18719
leakage_canceller,cell_area_um2,6482.18
leakage_canceller,core_area_um2,22501
leakage_canceller,die_area_um2,23227.7
leakage_canceller,excepted_endpoints,215
leakage_canceller,exceptions,10
leakage_canceller,hold_slack_ns,0.004788
leakage_canceller,max_delays_ns,0.678
leakage_canceller,period_ns,0.678
leakage_canceller,power_mw,41.3253
leakage_canceller,setup_slack_ns,0.024628
leakage_canceller,synth_cells,38384
leakage_canceller,timed_endpoints,36066
leakage_canceller,wire_length_um,333310
leakage_canceller_1720,bench_cycles,42219
leakage_canceller_1720,bench_cycles_per_bin,2
leakage_canceller_1720,bench_latency_cycles,15
leakage_canceller_1720,bench_workload_end_ns,24286
leakage_canceller_1720,bench_workload_start_ns,19629
leakage_canceller_1720,cell_area_um2,7051.97
leakage_canceller_1720,core_area_um2,22501
leakage_canceller_1720,die_area_um2,23227.7
leakage_canceller_1720,excepted_endpoints,215
leakage_canceller_1720,exceptions,10
leakage_canceller_1720,hold_slack_ns,0.0046
leakage_canceller_1720,max_delays_ns,0.581
leakage_canceller_1720,period_ns,0.581
leakage_canceller_1720,power_mw,46.3504
leakage_canceller_1720,setup_slack_ns,0.014838
leakage_canceller_1720,synth_cells,42884
leakage_canceller_1720,timed_endpoints,36066
leakage_canceller_1720,wire_length_um,347746
