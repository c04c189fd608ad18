# libraries
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}[expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# sources
set include_options {}
foreach folder $::env(VERILOG_INCLUDE_DIRS) {
  lappend include_options -include $folder
}
read_rtl -top $::env(DESIGN_NAME) {*}$include_options {*}$::env(VERILOG_FILES)

# registers keep their source names and polarity so that the equivalence and
# sign-off checks can pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
set_thread_count $::env(NUM_CORES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# build
file mkdir $::env(RESULTS_DIR)/1_2_stages
synthesize -stages $::env(RESULTS_DIR)/1_2_stages

# results
write_netlist $::env(RESULTS_DIR)/1_2_yosys.v
report_results
report_cell_usage > $::env(REPORTS_DIR)/synth_stat.txt
report_estimate -path_count 4 > $::env(REPORTS_DIR)/synth_estimate.txt
report_design_area > $::env(REPORTS_DIR)/synth_area.txt
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/1_2_yosys.sdc
