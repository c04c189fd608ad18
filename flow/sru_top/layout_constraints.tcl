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

# outputs of the level driven by a partition
# The fast view lowers the early clock-to-output of a partition output by
# the partition's own hold slack there, so that the repair holds each link to
# its budget, and holds a scan or ring link between neighbouring partitions
# once, at its output. Sign-off times an output port of the level with the
# real clock-to-output, so a port that such a pin drives, alone or through
# buffers, gets the pin's move back as outside delay for hold. Each of these
# ports has a hold output delay of zero in the constraints. The fixed 85 ps
# that the ring output ports had in its place was 3 to 39 ps more than their
# pins' moves; the last partition's scan outputs had none, and a hold buffer
# behind scan_out[4] cost its setup budget 5.6 ps (runs/sru_top_recovery.rst).
source $::env(BUDGET_VIEW_MOVES)
proc partition_driver {port} {
  set net [get_nets -quiet -of_objects $port]
  for {set depth 0} {$net ne "" && $depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "sru_module"} {
      return [get_name $driver]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {![regexp {^(BUFx|HB)} $master] || [llength $inputs] != 1} {
      return ""
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  return ""
}
set given 0
foreach port [get_ports -filter "direction == output"] {
  set pin [partition_driver $port]
  if {$pin ne "" && [dict exists $::budget_view_moves $pin]} {
    lassign [dict get $::budget_view_moves $pin] clock move
    set_output_delay {*}[at_mean_arrival $clock] -min $move $port
    incr given
  }
}
puts "layout constraints: $given output ports given their driving partition pin's move in the fast view"
