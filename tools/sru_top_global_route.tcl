proc reroute_moved {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

# slew and load
estimate_parasitics -global_routing
repair_design_helper
reroute_moved congestion_post_repair_design.rpt
estimate_parasitics -global_routing

# setup
# The router's repair before detailed routing sizes every cell for slack and
# area, most of them on paths that meet, and took 2,600 cells to another
# threshold flavour on the budget views' ports. Here it changes the cells of
# failing paths alone.
repair_timing -setup -setup_margin 0 -repair_tns 100 -few_cells -verbose

# hold
# The platform bars the delay cells with the other weak cells, and the stage
# sets its list again, so hold repair took plain buffers here. The RVT delay
# cells serve as at the tree stage.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
reroute_moved congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
