source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# constraints
# The view is written without the inputs' driving cells, which the timing
# model would count into every arc, the clock's too. The scan enable stays
# free so that the scan ports keep their arcs.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# timing view of this session's one corner, and the LEF once
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The registers' mean clock arrival, for the top's clock tree: the view's
# clock tree paths end at the earliest and the latest sink, whose midpoint
# is not the registers' mean. For each clock, the mean over its registers,
# the SRAMs left out, is taken midway between the early and the late edge,
# as the clock balance check takes it, with the clock port's own slew, and
# written beside the view as a Tcl dictionary: clock name to mean and slew,
# in ps.
set means [dict create]
foreach clock [all_clocks] {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend times [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {$times eq {}} {
    utl::error FLW 961 "clock [get_name $clock] reaches no register"
  }
  set port [get_ports [get_name $clock]]
  set slew [expr {([get_property $port slew_min_rise] + [get_property $port slew_max_rise]) / 2.0}]
  dict set means [get_name $clock] [list [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [format %.2f $slew]]
  utl::info FLW 962 [format "%s: %d registers, mean clock arrival %.1f ps at the %s corner, port slew %.1f ps" \
    [get_name $clock] [llength $times] [lindex [dict get $means [get_name $clock]] 0] $corner $slew]
}
set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${corner}_clock_means.tcl w]
puts $channel "# written by tools/write_abstract.tcl: clock to mean register arrival and port slew, ps"
puts $channel [list set clock_means $means]
close $channel

if {$::env(ABSTRACT_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
