name,figure,value
lphy,bench_cfg_read_latency_cycles,6
lphy,bench_cycles,19605
lphy,bench_rx_gbps,512
lphy,bench_rx_latency_cycles,4
lphy,bench_tx_gbps,512
lphy,bench_tx_latency_cycles,4
lphy,bench_workload_end_ns,19562
lphy,bench_workload_start_ns,18524
lphy,bench_x16_rx_latency_cycles,5
lphy,bench_x16_tx_latency_cycles,5
lphy,cell_area_um2,8724.89
lphy,core_area_um2,18853.7
lphy,die_area_um2,19487.3
lphy,excepted_endpoints,19067
lphy,exceptions,24
lphy,hold_slack_ns,0.004573
lphy,max_delays_ns,16
lphy,period_ns,1
lphy,power_mw,156.047
lphy,setup_slack_ns,0.008742
lphy,synth_cells,43522
lphy,timed_endpoints,41551
lphy,wire_length_um,512140
