source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] phy_slack.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# partition clock leaves
# The leaf buffer that drives a partition's clock pin alone keeps the
# flavour that the tree stage gave it, which balances the partition's
# registers with the strip's. Only where the PHY pins' worst slack on the
# extracted wires is negative does it take the threshold flavour of its cell
# that gives the best worst slack there. The flavours share one footprint, so
# placement and wires stay as they are. The leaves are timed with the flow's
# own constraints and extraction, whose port budgets count from the mean of
# all registers, the partitions' included, as flat timing does.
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
  if {$best_slack >= 0} {
    utl::info FLW 952 [format "%s: %s%s kept, worst PHY slack %.1f ps" [$inst getName] $cell $start $best_slack]
    continue
  }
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
