name,figure,value
sru_module,bench_align_start_max_cycles,3
sru_module,bench_align_start_min_cycles,3
sru_module,bench_rx_bits_per_cycle,767.25
sru_module,bench_rx_latency_cycles,8
sru_module,bench_tx_bits_per_cycle,767.25
sru_module,bench_tx_latency_cycles,8
sru_module,cell_area_um2,1921.7
sru_module,core_area_um2,4828.9
sru_module,die_area_um2,5153.16
sru_module,excepted_endpoints,392
sru_module,exceptions,12
sru_module,hold_slack_ns,0.007587
sru_module,max_delays_ns,10.941
sru_module,period_ns,0.941
sru_module,power_mw,38.1643
sru_module,setup_slack_ns,0.02782
sru_module,synth_cells,8525
sru_module,timed_endpoints,13014
sru_module,wire_length_um,90865.3
sru_top,bench_align_start_max_cycles,3
sru_top,bench_align_start_min_cycles,3
sru_top,bench_rx_bits_per_cycle,767.25
sru_top,bench_rx_latency_cycles,8
sru_top,bench_tx_bits_per_cycle,767.25
sru_top,bench_tx_latency_cycles,8
sru_top,cell_area_um2,3629.79
sru_top,core_area_um2,86516.3
sru_top,die_area_um2,87899.2
sru_top,excepted_endpoints,440
sru_top,exceptions,16
sru_top,hold_slack_ns,0.005281
sru_top,max_delays_ns,15.941
sru_top,period_ns,0.941
sru_top,power_mw,326.325
sru_top,setup_slack_ns,0.011467
sru_top,synth_cells,15510
sru_top,timed_endpoints,22722
sru_top,wire_length_um,865434
