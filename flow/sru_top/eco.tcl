source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and constraints
# Setup is timed as sign-off times it: with sign-off's own extraction, one
# file a corner, where it is given, and with the committed constraints read
# after the parasitics, so that the port budgets count from the mean clock
# arrival of this layout. The flow's constraints keep the reference register
# that the clock tree stage chose, and its timing read the worst setup path
# 9 ps better than sign-off did.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# setup by threshold swaps
# The last setup misses are mended by swaps between threshold flavours alone,
# which keep every cell's footprint, with 5 ps kept in hand.
repair_timing -setup -sequence vt_swap -setup_margin 5

# results
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
