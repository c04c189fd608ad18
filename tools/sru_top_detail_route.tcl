# Hold is repaired against the constraints read again on the extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(LAYOUT_CONSTRAINTS_TCL)

# hold pads with the RVT delay cells, as at the tree stage and on the global
# routes
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
