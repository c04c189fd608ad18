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
# the SRAM has a typical view only, so it takes twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# core inputs
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 560 [get_ports {tx_in_valid tx_in_flit[*]}]
set_input_delay {*}$core -min 0 [get_ports {tx_in_valid tx_in_flit[*]}]
set_input_delay {*}$core -max 400 [get_ports {tx_row_start tx_row_kind[*] tx_row_mask[*] tx_row_own[*] tx_row_seq[*] tx_row_aligned}]
set_input_delay {*}$core -min 0 [get_ports {tx_row_start tx_row_kind[*] tx_row_mask[*] tx_row_own[*] tx_row_seq[*] tx_row_aligned}]
set_input_delay {*}$core -max 300 [get_ports rx_align_run]
set_input_delay {*}$core -min 0 [get_ports rx_align_run]
set_input_delay {*}$core -max 350 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]

# core outputs
set_output_delay {*}$core -max 560 [get_ports {rx_out_valid rx_out_error rx_out_flit[*]}]
set_output_delay {*}$core -min 0 [get_ports {rx_out_valid rx_out_error rx_out_flit[*]}]
set_output_delay {*}$core -max 560 [get_ports {rx_align_marker rx_align_mask[*] rx_align_own[*] rx_align_own_valid rx_align_seq[*] rx_align_far_aligned rx_align_missed rx_align_error}]
set_output_delay {*}$core -min 0 [get_ports {rx_align_marker rx_align_mask[*] rx_align_own[*] rx_align_own_valid rx_align_seq[*] rx_align_far_aligned rx_align_missed rx_align_error}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# phy
set_input_delay {*}$core -max 410 [get_ports {phy_rx_valid phy_rx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {phy_rx_valid phy_rx_data[*]}]
set_output_delay {*}$core -max 330 [get_ports {phy_tx_valid phy_tx_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {phy_tx_valid phy_tx_data[*]}]

# ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 2500 [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[4]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[4]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*] scan_out[4]}]
