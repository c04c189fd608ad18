name,figure,value
sru_module,bench_rx_bits_per_cycle,767.25
sru_module,bench_rx_latency_cycles,8
sru_module,bench_tx_bits_per_cycle,767.25
sru_module,bench_tx_latency_cycles,8
sru_module,cell_area_um2,1927.13
sru_module,core_area_um2,4828.9
sru_module,die_area_um2,5153.16
sru_module,excepted_endpoints,392
sru_module,exceptions,12
sru_module,hold_slack_ns,0.011106
sru_module,max_delays_ns,10.941
sru_module,period_ns,0.941
sru_module,power_mw,37.4241
sru_module,setup_slack_ns,0.061123
sru_module,synth_cells,8487
sru_module,timed_endpoints,12902
sru_module,wire_length_um,87921.2
