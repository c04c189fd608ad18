sru_module_EQUIVALENCE_REMOVE = scan_out
sru_module_EQUIVALENCE_HOLD = scan_en=0
sru_module_early := $(BUILD)/signoff/sru_module.early

# scripts that the clock tree hook sources
$(sru_module_stamps)/cts.sum: flow/clock_buffer.tcl scripts/sram_registers.tcl tools/fanin_fanout.tcl

# the registers' mean clock arrivals, which the abstract's sessions write
$(foreach corner,slow fast,$(sru_module_results)/sru_module_$(corner)_clock_means.tcl): $(sru_module_results)/sru_module.lef ;

# floorplan check
# It runs on the open OpenROAD in the stock flow's environment, which gives it
# the kit's views; CHECK_CONFIG names the flow settings that it holds.
sru_module_check = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sru_module/config.mk WORK_HOME=$(CURDIR)/$(sru_module_work) \
  OPENROAD_EXE=$(shell command -v openroad) NUM_CORES=$(FLOW_CORES) \
  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
  CHECK_DEF=$(CURDIR)/$(sru_module_results)/3_place.def \
  CHECK_SYNTH_AREA=$(CURDIR)/$(sru_module_reports)/synth_area.txt \
  CHECK_SPEC=$(CURDIR)/doc/interface.rst CHECK_SDC=$(CURDIR)/constraints/sru_module/func.sdc

.PHONY: sru_module-ci sru_module-early sru_module-check-floorplan sru_module-check-floorplan-case sru_module-picture \
  sru_module-routed-picture

ci: sru_module-ci

# the partition's part of CI, in this order
sru_module-ci:
	$(MAKE) --no-print-directory sru_module-equivalence
	$(MAKE) --no-print-directory sru_module-early
	$(MAKE) --no-print-directory sru_module-check-floorplan
	$(MAKE) --no-print-directory sru_module-check-floorplan-case

sru_module-early: $(sru_module_results)/3_place.def
	signoff run signoff/sru_module.toml --early $< --out $(sru_module_early) -j $(FLOW_CORES)

sru_module-check-floorplan: $(sru_module_results)/3_place.def
	$(sru_module_check) CHECK_CONFIG=$(CURDIR)/flow/sru_module/config.mk run

# The check must fail on flow settings that break the floorplan targets.
sru_module-check-floorplan-case: $(sru_module_results)/3_place.def
	! $(sru_module_check) CHECK_CONFIG=$(CURDIR)/tests/cases/check_floorplan_bad_settings.mk \
	  RUN_LOG_NAME_STEM=check_floorplan_case run > $(sru_module_logs)/check_floorplan_case.out 2>&1
	grep -c '^FAIL' $(sru_module_logs)/check_floorplan_case.out
	grep -q '^FAIL routing_layers' $(sru_module_logs)/check_floorplan_case.out
	grep -q '^FAIL transmit_orientation' $(sru_module_logs)/check_floorplan_case.out
	grep -q '^FAIL die_area' $(sru_module_logs)/check_floorplan_case.out

# pictures of the placed and the routed partition, by the open OpenROAD
sru_module_picture = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/sru_module/config.mk WORK_HOME=$(CURDIR)/$(sru_module_work) \
  OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(CURDIR)/flow/sru_module/picture.tcl

sru_module-picture: $(sru_module_results)/3_place.def
	$(sru_module_picture) RUN_LOG_NAME_STEM=picture PICTURE_DEF=$(CURDIR)/$< \
	  PICTURE_FILE=$(CURDIR)/runs/sru_module_placed.png run

sru_module-routed-picture: $(sru_module_results)/6_final.def
	$(sru_module_picture) RUN_LOG_NAME_STEM=routed_picture PICTURE_DEF=$(CURDIR)/$< PICTURE_WIRES=1 \
	  PICTURE_FILE=$(CURDIR)/runs/sru_module_routed.png run
