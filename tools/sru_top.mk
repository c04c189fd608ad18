sru_top_box := $(BUILD)/sru_top/box
sru_top_results := $(BUILD)/sru_top/flow/results/asap7/sru_top/base
sru_top_ir := $(BUILD)/sru_top/ir

.PHONY: sru_top-box sru_top-ir sru_top-bumps

# hooks and scripts that the shared targets do not find by their variable
$(sru_top_stamps)/floorplan.sum: flow/sru_top/pins.tcl flow/sru_top/scan_swap.tcl flow/sru_top/pins_released.tcl
$(sru_top_stamps)/place_gp.sum: flow/sru_module/scan_stitch.tcl

# synthesis with the partition as a black box, for the early check
sru_top-box: $(sru_top_box)/sru_top.v

$(sru_top_box)/sru_top.v: $(FLOW_RTL) constraints/sru_top/func.sdc flow/sru_top/config.mk tools/synth.tcl tools/sru_top_box.tcl
	rm -rf $(sru_top_box)
	mkdir -p $(foreach folder,results reports logs,$(sru_top_box)/flow/$(folder)/asap7/sru_top/base)
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/sru_top/config.mk WORK_HOME=$(CURDIR)/$(sru_top_box)/flow \
	  NUM_CORES=$(FLOW_CORES) YOSYS_EXE=$(shell command -v $(GATESYN)) SRU_TOP_BOX=1 \
	  RUN_YOSYS_ARGS=$(CURDIR)/tools/sru_top_box.tcl run-yosys > $(sru_top_box)/synth.log 2>&1 \
	  || { tail -20 $(sru_top_box)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(sru_top_box)/synth.log
	cp $(sru_top_box)/flow/results/asap7/sru_top/base/1_2_yosys.v $@

# static IR drop on the floorplan's grid, fed at the bumps, at the planning
# power density of 1.8 W/mm2; placement waits for it to pass
sru_top-ir: $(sru_top_ir)/ir_floorplan.rpt

$(sru_top_ir)/ir_floorplan.rpt: $(sru_top_results)/2_floorplan.odb scripts/ir_floorplan.tcl
	mkdir -p $(sru_top_ir)
	IR_DATABASE=$< IR_OUTPUT=$(sru_top_ir) IR_POWER_DENSITY=1.8 PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYPNR) -threads $(FLOW_CORES) -exit scripts/ir_floorplan.tcl > $(sru_top_ir)/ir_floorplan.log 2>&1; \
	  status=$$?; cat $@; [ $$status = 0 ] || { rm -f $@; exit 1; }

$(sru_top_stamps)/place_gp.sum: $(sru_top_ir)/ir_floorplan.rpt

# the feed points that sign-off takes, from the same run
sru_top-bumps: sru_top-ir
	cp $(sru_top_ir)/bumps.toml signoff/sru_top.bumps.toml

# timing repair after detailed placement, the stock flow's optional step
.PHONY: sru_top-place-repair
sru_top-place-repair: $(sru_top_results)/3_6_place_repair_timing.odb

$(sru_top_results)/3_6_place_repair_timing.odb: $(sru_top_results)/3_place.odb
	$(sru_top_orfs) do-3_6_place_repair_timing

# the router's own settings that the floorplan keeps in the database
$(sru_top_stamps)/floorplan.sum: tools/sru_top_layout.tcl

# shared procedures of the clock tree hook
$(sru_top_stamps)/cts.sum: flow/sru_top/phy_slack.tcl

# ECO on the routed top
# The final database, constraints and parasitics of the routed top go into a
# flow variant of their own, where the ECO scripts write the fill stage; the
# stock flow then writes the final views, parasitics and GDS from it.
sru_top_eco := $(BUILD)/sru_top/flow/results/asap7/sru_top/eco
.PHONY: sru_top-eco
sru_top-eco: $(sru_top_eco)/6_final.gds

# The ECO times with the flow's own extraction, so that a clean checkout and
# a rebuild give the same layout. Sign-off's parasitics of the same layout can
# be given by hand as SRU_TOP_ECO_PARASITICS=build/signoff/sru_top/parasitics.
SRU_TOP_ECO_PARASITICS ?=
sru_top_eco_spef := $(wildcard $(SRU_TOP_ECO_PARASITICS)/SS.spef $(SRU_TOP_ECO_PARASITICS)/FF.spef)

$(sru_top_stamps)/eco.sum: FORCE $(sru_top_results)/6_final.def flow/sru_top/eco_clock_leaves.tcl flow/sru_top/eco.tcl \
  flow/sru_top/phy_slack.tcl $(sru_top_settings)
	$(call flow_stamp,$(sru_top_results)/6_final.odb $(sru_top_results)/6_final.spef $(sru_top_eco_spef))

$(sru_top_eco)/6_final.gds: $(sru_top_stamps)/eco.sum
	mkdir -p $(sru_top_eco)
	cp $(foreach file,6_final.odb 6_final.sdc 6_final.spef,$(sru_top_results)/$(file)) $(sru_top_eco)/
	$(sru_top_orfs) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/sru_top/eco_clock_leaves.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(sru_top_orfs) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/sru_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_setup \
	  ECO_PARASITICS=$(if $(word 2,$(sru_top_eco_spef)),$(CURDIR)/$(SRU_TOP_ECO_PARASITICS)) run
	$(sru_top_orfs) FLOW_VARIANT=eco do-6_report do-gds
