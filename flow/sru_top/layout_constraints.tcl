# port budgets after the tree
# The constraints are read again with the tree built, so that the port delays
# count from the registers' mean clock arrival. The scan enable stays free, so
# that the shift paths along the chains get hold repair too.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# reset pins
# Shift mode times hold from the reset pins, which the tester drives with the
# clocks, while function mode cuts it. The layout repairs it as shift mode
# times it, from the registers' mean arrival.
unset_path_exceptions -hold -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

# hold margin
# The layout keeps its hold margin as clock uncertainty on top of the
# constraints' own, and its repairs aim just under zero slack. With a margin
# of zero or more the router also pads ends that it reads as narrow for
# coupling, which sign-off does not time: that took 1,800 more hold buffers,
# 540 of them behind PHY outputs with 40 ps of hold slack or more.
set_clock_uncertainty -hold $::env(LAYOUT_HOLD_UNCERTAINTY) [all_clocks]

# ring outputs
# The fast view holds each ring link between partitions at its ring output,
# and so lowers the early clock-to-output there by up to 81.7 ps. At the
# ring output ports, which only the last partition drives and whose hold the
# budget asks nothing of, sign-off times the real clock-to-output, so the
# layout gives them that much more outside delay for hold.
set_output_delay {*}[at_mean_arrival ring_clk] -min 85 [get_ports {ring_out_valid ring_out_data[*]}]
