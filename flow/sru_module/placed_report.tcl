source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

# setup and hold at the slow corner, ideal clocks
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 5 -format end

# worst paths with their depth in cells
foreach path [find_timing_paths -path_delay max -group_path_count 8 -sort_by_slack] {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
      incr levels
    }
  }
  puts [format "path %s to %s, slack %.1f ps, %d cells" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $levels]
}

# cells and threshold flavours, taps and end caps aside
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
report_design_area

# congestion of a trial global route
source $::env(FASTROUTE_TCL)
global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -max
