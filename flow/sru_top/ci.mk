-include tools/sru_top.mk

SRU_MODULE_LEF ?= build/sru_module/flow/results/asap7/sru_module/base/sru_module.lef

.PHONY: sru_top-early sru_top-floorplan-test sru_top-floorplan-check sru_top-picture

ci: sru_top-floorplan-test sru_top-early

# the top's constraints and their limits, on the netlist of its black-box synthesis
sru_top-early: $(BUILD)/sru_top/box/sru_top.v
	signoff run signoff/sru_top.toml --early $<

# the floorplan check must report every fault of its bad case
sru_top-floorplan-test:
	mkdir -p $(BUILD)/sru_top
	! python3 scripts/check_top_floorplan.py tests/cases/top_floorplan_bad.def \
	  --lef tests/cases/top_floorplan_bad.lef --config tests/cases/top_floorplan_bad.mk \
	  > $(BUILD)/sru_top/floorplan_test.log
	while read -r fault; do \
	  grep -qxF "$$fault" $(BUILD)/sru_top/floorplan_test.log || { echo "missed: $$fault"; exit 1; }; \
	done < tests/cases/top_floorplan_bad.expected
	@echo "top floorplan check: $$(wc -l < tests/cases/top_floorplan_bad.expected) faults of the bad case reported"

# the placed top against its floorplan, outside CI
sru_top-floorplan-check: $(BUILD)/sru_top/flow/results/asap7/sru_top/base/3_place.def
	python3 scripts/check_top_floorplan.py $< --lef $(SRU_MODULE_LEF) --config flow/sru_top/config.mk

# picture of the placed top, by the open OpenROAD
sru_top-picture: $(BUILD)/sru_top/flow/results/asap7/sru_top/base/3_place.def
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/sru_top/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/sru_top/flow \
	  OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/sru_top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(CURDIR)/$< PICTURE_FILE=$(CURDIR)/runs/sru_top_placed.png run
