# Hold is repaired against the constraints read again on the extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(LAYOUT_CONSTRAINTS_TCL)
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
