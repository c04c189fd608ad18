source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock crossings
# The two clocks are asynchronous and meet only in the ring's request and
# acknowledge handshakes, whose data stays stable for several cycles of either
# clock. Each direction is bounded to one core period rather than cut, so that
# the crossings keep a checked upper bound.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# test mode
# functional timing holds the scan enable and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# fabric
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 425 [get_ports {fab_tx_valid[*] fab_tx_flit[*]}]
set_input_delay {*}$core -min 0 [get_ports {fab_tx_valid[*] fab_tx_flit[*]}]
set_output_delay {*}$core -max 425 [get_ports {fab_tx_ready fab_tx_credit[*] fab_rx_valid[*] fab_rx_flit[*] fab_rx_error[*]}]
set_output_delay {*}$core -min 0 [get_ports {fab_tx_ready fab_tx_credit[*] fab_rx_valid[*] fab_rx_flit[*] fab_rx_error[*]}]

# phy
set_input_delay {*}$core -max 330 [get_ports {phy_rx_valid[*] phy_rx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {phy_rx_valid[*] phy_rx_data[*]}]
set_output_delay {*}$core -max 330 [get_ports {phy_tx_valid[*] phy_tx_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {phy_tx_valid[*] phy_tx_data[*]}]

# core scan ports
# The chains through the partitions join the end partitions' scan pins
# directly, so these budgets lie inside the partitions' own 400 ps.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# core reset
# rst_n is asynchronous and reaches only the first stage of its synchronizer,
# so it is bounded to one period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on the asynchronous reset
set_false_path -hold -from [get_ports rst_n]

# ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# ring scan ports
# inside the partitions' own 2.5 ns at their ring scan pins
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[4] scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[4] scan_in[9]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[4] scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[4] scan_out[9]}]

# ring reset
# ring_rst_n is asynchronous and reaches only the first stage of its
# synchronizer, so it is bounded to one ring period and has no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on the asynchronous reset
set_false_path -hold -from [get_ports ring_rst_n]
