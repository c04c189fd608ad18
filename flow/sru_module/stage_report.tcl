source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
lassign [find_sdc_file $stage.odb] stage_number sdc_file
load_design $stage.odb [file tail $sdc_file]
source /opt/signoff/sdc.tcl
if {$stage_number >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# parasitics of the stage
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 5_2* $stage] || [string match 5_3* $stage] || $stage eq "5_route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/$stage.spef
  read_spef $::env(REPORTS_DIR)/$stage.spef
} elseif {$stage_number >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# setup and hold over both corners, then the worst ends of each
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scene slow -group_path_count 10 -format end
report_checks -path_delay min -scene fast -group_path_count 10 -format end
report_checks -path_delay min -scene slow -group_path_count 3 -format end
report_checks -path_delay max -scene slow -format full_clock_expanded -digits 1

# clock tree
foreach scene [expr {$stage_number >= 4 ? {slow fast} : {}}] {
  report_clock_latency -scene $scene -digits 1
  report_clock_skew -scene $scene -digits 1
  report_clock_skew -hold -scene $scene -digits 1
  puts [format "mean register clock arrival, %s: %.1f ps" $scene [mean_clock_arrival clk $scene]]
  foreach inst [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    report_arrival -scene $scene -digits 1 [get_pins [get_full_name $inst]/rclk]
  }
}

# cells and threshold flavours, taps, end caps and fill aside
set total 0
set slvt 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  }
}
puts [format "cells %d, SLVT %d (%.1f%%), buffers and delay cells %d" $total $slvt [expr {100.0 * $slvt / $total}] $buffers]
report_design_area
