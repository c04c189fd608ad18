export DESIGN_NAME = sru_top
export PLATFORM = asap7

# sources and constraints
# The partition is read as a library cell from its own views.
export VERILOG_FILES = $(wildcard rtl/sru_top*.v) rtl/sru_ring_node.v rtl/sru_cdc_word.v rtl/sru_check_enable.v \
  rtl/sru_sync.v rtl/sru_reset_sync.v rtl/sru_clock_gate.v
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/sru_top/func.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
SRU_MODULE_VIEWS ?= build/sru_module/flow/results/asap7/sru_module/base
ifeq ($(SRU_TOP_BOX),1)
# The early check synthesizes the top before any partition view exists, with
# the partition's RTL ports alone.
export VERILOG_FILES += rtl/sru_module.v
export SYNTH_BLACKBOXES = sru_module
else
export ADDITIONAL_LEFS = $(SRU_MODULE_VIEWS)/sru_module.lef
export ADDITIONAL_LIBS = $(SRU_MODULE_VIEWS)/sru_module_slow.lib
# Layout repairs setup at the slow corner and hold at the fast one, each
# with the partition's view of that corner. The layout reads views whose pins
# stand for the partition's port budgets (flow/checks.mk), so that its repair
# holds the strip's side of each port to its budget and not only to what the
# partition leaves of the period; synthesis and sign-off read the real views.
SRU_MODULE_BUDGET_VIEWS ?= build/sru_top/budget_views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRU_MODULE_BUDGET_VIEWS)/sru_module_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRU_MODULE_BUDGET_VIEWS)/sru_module_fast.lib
# the partition outputs whose early clock-to-output the fast view lowers
export BUDGET_VIEW_MOVES = $(SRU_MODULE_BUDGET_VIEWS)/sru_module_fast_moves.tcl
export ADDITIONAL_GDS = $(SRU_MODULE_VIEWS)/6_final.gds
# the partition's registers' mean clock arrival at each corner, which the
# clock tree balances against the strip's registers
export PARTITION_CLOCK_MEANS = $(foreach corner,slow fast,$(SRU_MODULE_VIEWS)/sru_module_$(corner)_clock_means.tcl)
# the partition's SRAMs have no layout
export GDS_ALLOW_EMPTY = fake.*
endif
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# The die follows from the partition's abstract, the least channel between
# partitions and the strip's height, which the horizontal buses set.
export SRU_CHANNEL_WIDTH = 3.456
export SRU_SOUTH_GAP = 8.64
export SRU_BAND_HALO = 1.08
export SRU_STRIP_HALO = 2.16
export SRU_STRIP_HEIGHT = 84.24
export SRU_CORE_MARGIN = 1.08
# The tap cell step cuts the rows within MACRO_ROWS_HALO_Y of a partition,
# and the band ends SRU_BAND_HALO below the row. At the platform's 2 um it
# cut the band's top four rows into slivers in the channels and at the die's
# edges, which the grid generator then reached with M7 stubs down to 32 nm
# wide, under V7 arrays that such a stub cannot enclose (V7.M7.EN.1). A cut
# inside the band's halo leaves the band's 24 rows whole.
export MACRO_ROWS_HALO_Y = 1.0
export PRE_FLOORPLAN_TCL = flow/sru_top/floorplan_size.tcl
export POST_FLOORPLAN_TCL = flow/sru_top/floorplan.tcl
export IO_CONSTRAINTS = flow/sru_top/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# power grid
export PDN_TCL = flow/sru_top/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Hold is repaired once more on the extracted wires, with the constraints
# read again there, so that the port delays count from the mean clock arrival
# of the routed registers as sign-off counts them. With the reference register
# of the tree stage the repair read +11.1 ps at the fabric inputs where
# sign-off read +3.5 ps.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# placement
# The partition's stitch serves the top's own chains 0 to 4 unchanged. Chains
# 5 to 9 run through the partitions as the RTL joins them.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/sru_top/global_place_finish.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
# The tree reaches every partition's clock pin early by the insertion delay
# of the partition's view, so that the partition's registers are clocked with
# the strip's. Timing repair waits for the constraints to be read again after
# the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/sru_top/clock_tree_finish.tcl
export LAYOUT_SDC = $(SDC_FILE)
export LAYOUT_CONSTRAINTS_TCL = flow/sru_top/layout_constraints.tcl
# Hold keeps 10 ps of margin as uncertainty, on top of the constraints' 8 ps
# (flow/sru_top/layout_constraints.tcl), and every repair aims just under
# zero slack against it.
export LAYOUT_HOLD_UNCERTAINTY = 18
export HOLD_SLACK_MARGIN = -0.1

# final report
# Sign-off and the floorplan's own check solve the drop from the bumps. The
# flow's analysis would feed the grid over all its top straps, and it stops on
# M8 and M9, which the platform leaves without resistance.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# power recovery
# After the timing ECO, cells on paths with more setup slack than this (ps)
# go from SLVT to LVT. The margin stays in hand for sign-off's extraction and
# its reference register.
export RECOVERY_MARGIN = 10
