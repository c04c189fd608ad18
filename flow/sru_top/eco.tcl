source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and constraints
# The ECO times the layout as sign-off does: with sign-off's own extraction,
# one file a corner, where it is given, and with the committed constraints
# read after the parasitics, so that the port budgets count from the mean
# clock arrival of this layout. The flow's constraints keep the reference
# register that the clock tree stage chose, and its timing read the worst
# setup path 9 ps better than sign-off did.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] phy_slack.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# partition clock leaves
# On the extracted wires the partitions' PHY inputs keep the least hold
# slack, and flat timing across both levels reads it up to 9 ps worse than
# the partitions' views do. The leaf buffer that drives a partition's clock
# pin alone takes the threshold flavour of its cell that gives the best worst
# slack at the partition's PHY pins. The flavours share one footprint, so
# placement and wires stay as they are.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  set leaf ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq "" || [llength [$net getITerms]] != 2 || ![regexp {^(BUFx\w+_ASAP7_75t_)(R|L|SL)$} [[$leaf getMaster] getName] -> cell start]} {
    utl::warn FLW 951 "[$inst getName]/clk has no leaf buffer of its own"
    continue
  }
  set best $start
  set best_slack [phy_slack $inst]
  set slacks [list $start [format %.1f $best_slack]]
  foreach flavour {R L SL} {
    if {$flavour eq $start} continue
    $leaf swapMaster [$db findMaster $cell$flavour]
    set slack [phy_slack $inst]
    lappend slacks $flavour [format %.1f $slack]
    if {$slack > $best_slack} {
      set best $flavour
      set best_slack $slack
    }
  }
  $leaf swapMaster [$db findMaster $cell$best]
  utl::info FLW 952 [format "%s: %s%s, worst PHY slack %.1f ps (by flavour: %s)" \
    [$inst getName] $cell $best $best_slack $slacks]
}

# setup by threshold swaps
# The last setup misses are mended by swaps between threshold flavours alone,
# which keep every cell's footprint, with 5 ps kept in hand.
repair_timing -setup -sequence vt_swap -setup_margin 5

# results
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
