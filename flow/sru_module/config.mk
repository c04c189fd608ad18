export DESIGN_NAME = sru_module
export PLATFORM = asap7

# sources and constraints
export VERILOG_FILES = $(filter-out rtl/sru_top%,$(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/sru_module/layout.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
# The platform assigns this list after the design's settings are read, so the
# override is needed to add DFFHQx4, which has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Layout repairs setup at the slow corner and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The die is twice as tall as wide and sized for 54% utilization of the core
# by cells and SRAMs at synthesis. It was resized once, when the staging
# depth of 4 cut the netlist from 11,307 to 8,475 cells.
export DIE_AREA = 0 0 50.76 101.52
export CORE_AREA = 1.08 1.08 49.68 100.44
export FOOTPRINT_TCL = flow/sru_module/pins.tcl
export POST_FLOORPLAN_TCL = flow/sru_module/scan_swap.tcl

# macros
export TRANSMIT_MEMORY = u_tx_fifo.u_memory
export RECEIVE_MEMORY = u_skew_buffer.u_memory
export MACRO_PLACEMENT_TCL = flow/sru_module/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# power grid
export PDN_TCL = flow/sru_module/pdn.tcl
export POST_PDN_TCL = flow/sru_module/pdn_sram_vias.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/sru_module/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# clock tree
# Timing repair waits for the constraints to be read again after the tree.
# Hold is repaired to 8 ps, so that sign-off reads at least the 6 ps that flat
# timing across both levels takes back; with a margin of 6 it read 5.2 ps. The
# routed design is repaired to the same margin.
export PRE_CTS_TCL = flow/sru_module/clock_tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/sru_module/clock_tree_finish.tcl
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 8
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
