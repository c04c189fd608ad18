-include tools/sru_top.mk

SRU_MODULE_LEF ?= build/sru_module/flow/results/asap7/sru_module/base/sru_module.lef

# scripts that the clock tree and routing hooks source
$(sru_top_stamps)/cts.sum: flow/clock_buffer.tcl flow/sru_top/layout_constraints.tcl flow/sru_top/partition_clock.tcl \
  $(foreach corner,slow fast,$(dir $(SRU_MODULE_LEF))sru_module_$(corner)_clock_means.tcl)
$(sru_top_stamps)/route.sum: flow/sru_top/layout_constraints.tcl

.PHONY: sru_top-early sru_top-floorplan-test sru_top-floorplan-check sru_top-port-buffers-test \
  sru_top-port-buffers sru_top-picture sru_top-routed-picture

ci: sru_top-floorplan-test sru_top-port-buffers-test sru_top-early

# the top's constraints and their limits, on the netlist of its black-box synthesis
sru_top-early: $(BUILD)/sru_top/box/sru_top.v
	signoff run signoff/sru_top.toml --early $<

# A check of the top's own must fail on its bad case and report every fault
# that the case lists: $(1) is the command, $(2) the list and $(3) the log.
sru_top_bad_case = mkdir -p $(BUILD)/sru_top && ! $(1) > $(3) && \
  while read -r fault; do \
    grep -qxF "$$fault" $(3) || { echo "missed: $$fault"; exit 1; }; \
  done < $(2) && echo "$(notdir $(3)): $$(wc -l < $(2)) faults of the bad case reported"

sru_top-floorplan-test:
	@$(call sru_top_bad_case,python3 scripts/check_top_floorplan.py tests/cases/top_floorplan_bad.def \
	  --lef tests/cases/top_floorplan_bad.lef --config tests/cases/top_floorplan_bad.mk, \
	  tests/cases/top_floorplan_bad.expected,$(BUILD)/sru_top/floorplan_test.log)

sru_top-port-buffers-test:
	@$(call sru_top_bad_case,python3 scripts/check_port_buffers.py tests/cases/port_buffers/top.v --top bad_top \
	  --partition-netlist tests/cases/port_buffers/partition.v --partition bad_part --ports 'phy_*', \
	  tests/cases/port_buffers/expected,$(BUILD)/sru_top/port_buffers_test.log)

# The PHY ports join the partitions' pins as plain wires, so the buffer that
# sign-off asks for at each port stands inside the partition. This check
# finds it, in the final netlists of both levels' sign-off runs.
sru_top-port-buffers:
	python3 scripts/check_port_buffers.py $(BUILD)/signoff/sru_top/layout/final.v --top sru_top \
	  --partition-netlist $(BUILD)/signoff/sru_module/layout/final.v --partition sru_module --ports 'phy_*'

# the placed top against its floorplan, outside CI
sru_top-floorplan-check: $(BUILD)/sru_top/flow/results/asap7/sru_top/base/3_place.def
	python3 scripts/check_top_floorplan.py $< --lef $(SRU_MODULE_LEF) --config flow/sru_top/config.mk

# pictures of the placed and the routed top, by the open OpenROAD
sru_top_picture = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sru_top/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/sru_top/flow \
  OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/sru_top/picture.tcl

sru_top-picture: $(BUILD)/sru_top/flow/results/asap7/sru_top/base/3_place.def
	$(sru_top_picture) RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(CURDIR)/$< PICTURE_FILE=$(CURDIR)/runs/sru_top_placed.png run

# the released layout is the timing ECO's, after the flow's own route
sru_top-routed-picture: $(BUILD)/sru_top/flow/results/asap7/sru_top/eco/6_final.def
	$(sru_top_picture) RUN_LOG_NAME_STEM=routed_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_WIRES=1 \
	  PICTURE_FILE=$(CURDIR)/runs/sru_top_routed.png run

# the top's pins as a released layout places them, for the floorplan
RELEASED_PINS_DEF ?=
RELEASED_PINS_SOURCE ?= the top's final DEF of release 1.1 (commit e333632)

.PHONY: sru_top-released-pins
sru_top-released-pins:
	@[ -n "$(RELEASED_PINS_DEF)" ] || { echo "error: give RELEASED_PINS_DEF, the released top's final DEF"; exit 1; }
	python3 scripts/pin_places.py $(RELEASED_PINS_DEF) --source "$(RELEASED_PINS_SOURCE)" --output flow/sru_top/pins_released.tcl
