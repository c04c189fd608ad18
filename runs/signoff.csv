name,figure,value
sru_module,bench_align_start_max_cycles,3
sru_module,bench_align_start_min_cycles,3
sru_module,bench_rx_bits_per_cycle,767.25
sru_module,bench_rx_latency_cycles,8
sru_module,bench_tx_bits_per_cycle,767.25
sru_module,bench_tx_latency_cycles,8
sru_module,cell_area_um2,1931.59
sru_module,core_area_um2,4828.9
sru_module,die_area_um2,5153.16
sru_module,excepted_endpoints,392
sru_module,exceptions,12
sru_module,hold_slack_ns,0.008398
sru_module,max_delays_ns,10.941
sru_module,period_ns,0.941
sru_module,power_mw,38.0506
sru_module,setup_slack_ns,0.021179
sru_module,synth_cells,8833
sru_module,timed_endpoints,13054
sru_module,wire_length_um,98225.1
sru_top,bench_align_start_max_cycles,3
sru_top,bench_align_start_min_cycles,3
sru_top,bench_rx_bits_per_cycle,767.25
sru_top,bench_rx_latency_cycles,8
sru_top,bench_tx_bits_per_cycle,767.25
sru_top,bench_tx_latency_cycles,8
sru_top,cell_area_um2,3535.42
sru_top,core_area_um2,86516.3
sru_top,die_area_um2,87899.2
sru_top,excepted_endpoints,440
sru_top,exceptions,16
sru_top,hold_slack_ns,0.011664
sru_top,max_delays_ns,15.941
sru_top,period_ns,0.941
sru_top,power_mw,325.694
sru_top,setup_slack_ns,0.011098
sru_top,synth_cells,15601
sru_top,timed_endpoints,22754
sru_top,wire_length_um,895876
