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

proc worst_pin_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The slow view holds a scan link between partitions at the scan output alone,
# so the first partition's scan inputs keep their real timing, and it leaves
# the ring's pins at theirs. The cells ahead of the partitions' scan and ring
# inputs therefore keep their flavour.
set scan_cone [dict create]
foreach cell [get_fanin -to [get_pins {*/scan_in* */ring_in* */ring_rst_n}] -only_cells] {
  dict set scan_cone [get_full_name $cell] 1
}

# a cell that drives a net of the clock tree
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# logic cells of a flavour, fill, taps, the clock tree and the scan inputs'
# cones left out. The clock tree keeps the flavours that the tree stage and
# the leaves' ECO gave it, on which the clock balance rests.
proc flavour_cells {suffix} {
  lmap cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$suffix"] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $cell ref_name]]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isDoNotTouch] || [drives_clock $inst]} continue
    if {[dict exists $::scan_cone [get_full_name $cell]]} continue
    set cell
  }
}

proc flavour_count {suffix} {
  llength [flavour_cells $suffix]
}

# power recovery
# Each SLVT cell whose paths keep more than the margin takes the LVT cell of
# its own footprint, which keeps its pins and wires, and goes back where a
# path through it falls under the margin. The cells with most slack go
# first, and each pass is timed again before the next.
set margin $::env(RECOVERY_MARGIN)
set start [worst_slack -max]
utl::info FLW 970 [format "before recovery: %d SLVT, %d LVT cells, worst setup %.1f ps, worst hold %.1f ps" \
  [flavour_count SL] [flavour_count L] [worst_slack -max] [worst_slack -min]]
for {set pass 1} {$pass <= 3} {incr pass} {
  set candidates {}
  foreach cell [flavour_cells SL] {
    set slack [worst_pin_slack $cell]
    if {$slack > $margin} {
      lappend candidates [list $cell $slack]
    }
  }
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set cell [lindex $entry 0]
    set master [get_property $cell ref_name]
    set slower [get_lib_cells -quiet */[regsub {_SL$} $master _L]]
    if {$slower eq ""} continue
    replace_cell $cell [lindex $slower 0]
    if {[worst_pin_slack $cell] < $margin} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    } else {
      incr kept
    }
  }
  utl::info FLW 971 [format "pass %d: %d of %d SLVT cells to LVT, worst setup %.1f ps" \
    $pass $kept [llength $candidates] [worst_slack -max]]
  if {$kept == 0} break
}

# The swaps also load the cells ahead of them. Paths that fell under the
# margin, or under the worst slack before recovery where that was less, are
# mended by threshold swaps alone.
repair_timing -setup -sequence vt_swap -setup_margin [expr {min($margin, max(0.0, $start))}]
utl::info FLW 972 [format "after recovery: %d SLVT, %d LVT cells, worst setup %.1f ps, worst hold %.1f ps" \
  [flavour_count SL] [flavour_count L] [worst_slack -max] [worst_slack -min]]

# results
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
