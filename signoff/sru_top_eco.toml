include = ["signoff/sru_top.limits.toml", "signoff/sru_top.bumps.toml", "signoff/sru_top.common.toml"]
design = "designs/sru_top_eco.json"

# the functional ECO of release 1.1 on the routed top of release 1.0
[files]
synth = "build/sru_top_eco/flow/results/asap7/sru_top/base/1_2_yosys.v"
def = "build/sru_top/flow/results/asap7/sru_top/eco_status/6_final.def"
gds = "build/sru_top/flow/results/asap7/sru_top/eco_status/6_final.gds"

[frozen]
start = "build/sru_top/flow/results/asap7/sru_top/eco/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_mask_control.mask_refused$_DFFE_PP_", "u_mask_control.own_mask_short$_DFFE_PP_"]
reason = "the two new registers of STATUS bits 2 and 3 are new sinks of the core clock's tree"

# targets of the ECO
# Its cells are the fan-in cones of the four registers that the change
# touches, as the cone script lists them: two new registers and 47 cells.
[[goal]]
figure = "cells_added"
max = 49

# No cell of the released layout may move, be removed or change size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 83 nets that the change touches, and the neighbours that the router
# moves to clear its violations around them, within 1% of the top's nets.
[[goal]]
figure = "nets_rerouted"
max = 400
