source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock crossings
# The tester runs both shift clocks asynchronously and every chain holds one
# clock, so only the ring's handshakes cross. Each direction is bounded to one
# shift period rather than cut, so that the crossings keep a checked bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# test mode
# shift holds the scan enable and the reset bypass on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] tx_in_* tx_row_* rx_align_run phy_rx_*}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] rx_out_* rx_align_marker rx_align_mask[*] rx_align_own[*] rx_align_own_valid rx_align_seq[*] rx_align_far_aligned rx_align_missed rx_align_error phy_tx_*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
