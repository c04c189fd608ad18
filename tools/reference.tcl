read_liberty {*}$::env(LIB_FILES)
set include_options {}
foreach folder $::env(VERILOG_INCLUDE_DIRS) {
  lappend include_options -include $folder
}
read_rtl -top $::env(DESIGN_NAME) {*}$include_options {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# reference
set inputs $::env(EQCHECK_DIR)/inputs
foreach port $::env(EQCHECK_REMOVE) {
  remove_ports $port
}
write_reference -findings $inputs/reference.findings $inputs/reference.v

# job
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks '[get_name $source]'
  }
}
set constants {}
foreach hold $::env(EQCHECK_HOLD) {
  lassign [split $hold =] port value
  lappend constants "$port: $value"
}
set libraries [lmap library $::env(LIB_FILES) {string cat '$library'}]
set job [open $::env(EQCHECK_DIR)/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$::env(DESIGN_NAME)'"
puts $job "verilog_design2_top: '$::env(DESIGN_NAME)'"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  # several clocks: glitches and crossings are left to sign-off
  puts $job "control_rule: off"
}
if {[llength $constants]} {
  puts $job "constants: {[join $constants {, }]}"
}
puts $job "hints: \['inputs/stages'\]"
puts $job "budget_wall_s: $::env(EQCHECK_WALL)"
puts $job "threads: $::env(NUM_CORES)"
puts $job "report_json: 'report.json'"
close $job
