name,figure,value
lphy,bench_cfg_read_latency_cycles,6
lphy,bench_cycles,19606
lphy,bench_rx_gbps,512
lphy,bench_rx_latency_cycles,4
lphy,bench_tx_gbps,512
lphy,bench_tx_latency_cycles,4
lphy,bench_workload_end_ns,19562
lphy,bench_workload_start_ns,18526
lphy,bench_x16_rx_latency_cycles,5
lphy,bench_x16_tx_latency_cycles,5
lphy,cell_area_um2,8761.98
lphy,core_area_um2,18858.9
lphy,die_area_um2,19492.6
lphy,excepted_endpoints,19111
lphy,exceptions,24
lphy,hold_slack_ns,0.004708
lphy,max_delays_ns,16
lphy,period_ns,1
lphy,power_mw,156.793
lphy,setup_slack_ns,0.077534
lphy,synth_cells,43659
lphy,timed_endpoints,41631
lphy,wire_length_um,512329
