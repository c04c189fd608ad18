source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_STAGE).odb 2_floorplan.sdc
set base $::env(RESULTS_DIR)/$::env(VIEW_STAGE)

# layout and netlist
write_def $base.def
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $base.v

# eqcheck netlist
# without the ports that the layout adds or rewires, which the RTL lacks
set block [ord::get_db_block]
foreach pattern $::env(EQCHECK_REMOVE) {
  foreach bterm [$block getBTerms] {
    if {[string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog -remove_cells $::env(REMOVE_CELLS_FOR_LEC) $base.eqcheck.v
