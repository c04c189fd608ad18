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
if {$::env(ABSTRACT_LEF) == 1} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
