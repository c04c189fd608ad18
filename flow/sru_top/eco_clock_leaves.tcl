source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] phy_slack.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# partition clock leaves
# On the extracted wires the partitions' PHY inputs keep the least hold
# slack, and flat timing across both levels reads it up to 9 ps worse than
# the partitions' views do. The leaf buffer that drives a partition's clock
# pin alone takes the threshold flavour of its cell that gives the best worst
# slack at the partition's PHY pins. The flavours share one footprint, so
# placement and wires stay as they are. The leaves are timed with the flow's
# own constraints and extraction: sign-off's budgets, from the mean of the
# strip's registers alone, read the PHY inputs' hold some 20 ps better still
# than flat timing, whose mean takes in the partitions' registers.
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

write_db $::env(RESULTS_DIR)/6_0_eco.odb
