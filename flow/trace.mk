# trace of the top's layout flow
# TRACE_BUILD is the build to trace, which may be another clone's, and its
# tables go to build/trace/TRACE_NAME. The budget views are those of this
# build, since a build from before them has none.
TRACE_BUILD ?= $(BUILD)
TRACE_NAME ?= $(notdir $(abspath $(TRACE_BUILD)))
TRACE := $(BUILD)/trace/$(TRACE_NAME)
TRACE_BUDGET_VIEW ?= $(BUILD)/sru_top/budget_views/sru_module_slow.lib
trace_results = $(TRACE_BUILD)/sru_top/flow/results/asap7/sru_top
trace_view_real = $(TRACE_BUILD)/sru_module/flow/results/asap7/sru_module/base/sru_module_slow.lib
trace_view_budget = $(TRACE_BUDGET_VIEW)
TRACE_STAGES := base/2_floorplan base/3_3_place_gp base/3_4_place_resized base/3_5_place_dp base/4_1_cts \
  base/5_1_grt base/5_2_route base/6_final eco/6_final
TRACE_FROM ?= fab_tx_valid[1]
TRACE_TO ?= u_row_scheduler.tail_steps[8]$$_DFF_P_/D

.PHONY: trace trace-stages trace-summary

trace: trace-stages trace-final-real trace-final-budget trace-tree-real trace-tree-budget trace-flat

# every stage's cells, from its database, into folder $(1)
stage_tables = rm -rf $(1) && mkdir -p $(1) && \
  index=0; for stage in $(2); do \
    index=$$((index + 1)); table=$(1)/$$(printf %02d $$index)_$$(echo $$stage | sed 's|^base/||; s|/|_|'); \
    TRACE_DATABASE=$(trace_results)/$$stage.odb TRACE_TABLE=$$table.tsv $(CHECK_TIMER) scripts/stage_cells.tcl \
      > $$table.log 2>&1 && [ -s $$table.tsv ] || { echo "error: no table of $$stage, see $$table.log"; exit 1; }; \
  done

trace-stages:
	@$(call stage_tables,$(TRACE)/stages,$(TRACE_STAGES))

# the final top with the partition's real or budget view ($(2)), as the flow
# and sign-off time it, with sign-off's extraction at the slow corner
trace_final = rm -rf $(TRACE)/$(1) && mkdir -p $(TRACE)/$(1) && \
  env CHECK_OUTPUT=$(TRACE)/$(1) CHECK_TOP=sru_top CHECK_CORNER=slow CHECK_CLOCK_TREE=1 \
  CHECK_NETLISTS=$(TRACE_BUILD)/signoff/sru_top/layout/final.v CHECK_VIEWS=$(trace_view_$(2)) \
  CHECK_SPEF=$(TRACE_BUILD)/signoff/sru_top/parasitics/SS.spef CHECK_SDC=constraints/sru_top/func.sdc \
  TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' $(3) \
  $(FLAT_TIMER) scripts/repair_trace.tcl > $(TRACE)/$(1)/log 2>&1; \
  status=$$?; cat $(TRACE)/$(1)/report.txt; [ $$status = 0 ] && [ "$$(tail -1 $(TRACE)/$(1)/report.txt)" = PASS ]

trace-final-%:
	$(call trace_final,final-$*,$*,TRACE_CELLS=1)

# the same with the SLVT cells of the partition paths taken to LVT
TRACE_LVT_PATHS := "to partition tx_in" "from partition rx_out" "from partition rx_align" "to partition tx_row" \
  "from partition phy_tx" "to partition rx_align" "from partition scan_out"

$(TRACE)/partition_slvt.txt: $(TRACE)/final-budget/cells.tsv
	python3 scripts/repair_trace.py lvt-list $(TRACE) --paths $(TRACE_LVT_PATHS) --output $@

trace-lvt-%: $(TRACE)/partition_slvt.txt
	$(call trace_final,lvt-$*,$*,TRACE_LVT=$<)

# the tree stage's database after its repair, with the constraints that the
# stage wrote and wires estimated from placement
trace-tree-%:
	rm -rf $(TRACE)/tree-$* && mkdir -p $(TRACE)/tree-$*
	env CHECK_OUTPUT=$(TRACE)/tree-$* CHECK_TOP=sru_top CHECK_CORNER=slow CHECK_CLOCK_TREE=1 \
	  CHECK_DATABASE=$(trace_results)/base/4_1_cts.odb CHECK_VIEWS=$(trace_view_$*) \
	  CHECK_SDC=$(trace_results)/base/4_cts.sdc \
	  $(CHECK_TIMER) scripts/repair_trace.tcl > $(TRACE)/tree-$*/log 2>&1; \
	  status=$$?; cat $(TRACE)/tree-$*/report.txt; [ $$status = 0 ] && [ "$$(tail -1 $(TRACE)/tree-$*/report.txt)" = PASS ]

# flat timing of one path, the partition's netlist in every instance
trace-flat:
	rm -rf $(TRACE)/flat && mkdir -p $(TRACE)/flat
	env CHECK_OUTPUT=$(TRACE)/flat CHECK_TOP=sru_top CHECK_CORNER=slow CHECK_CLOCK_TREE=1 CHECK_PARTITION=sru_module \
	  CHECK_NETLISTS="$(TRACE_BUILD)/signoff/sru_top/layout/final.v $(TRACE_BUILD)/signoff/sru_module/layout/final.v" \
	  CHECK_SPEF=$(TRACE_BUILD)/signoff/sru_top/parasitics/SS.spef \
	  CHECK_PARTITION_SPEF=$(TRACE_BUILD)/signoff/sru_module/parasitics/SS.spef CHECK_SDC=constraints/sru_top/func.sdc \
	  TRACE_ENDPOINTS=0 TRACE_FROM='$(TRACE_FROM)' TRACE_TO='$(TRACE_TO)' \
	  $(FLAT_TIMER) scripts/repair_trace.tcl > $(TRACE)/flat/log 2>&1; \
	  status=$$?; cat $(TRACE)/flat/report.txt; [ $$status = 0 ] && [ "$$(tail -1 $(TRACE)/flat/report.txt)" = PASS ]

# two traces side by side, TRACE_BEFORE and TRACE_AFTER as names under build/trace
trace-summary:
	python3 scripts/repair_trace.py stages $(BUILD)/trace/$(TRACE_BEFORE) $(BUILD)/trace/$(TRACE_AFTER)
	python3 scripts/repair_trace.py classes --before $(BUILD)/trace/$(TRACE_BEFORE) --after $(BUILD)/trace/$(TRACE_AFTER)
	python3 scripts/repair_trace.py endpoints $(foreach name,$(TRACE_BEFORE) $(TRACE_AFTER),$(foreach view,real budget, \
	  $(BUILD)/trace/$(name)/tree-$(view)/endpoints.tsv $(BUILD)/trace/$(name)/final-$(view)/endpoints.tsv))

# hold cells of the final top
# Each reading times the final top at one corner, with the partition's real
# or budget view and with sign-off's constraints (func, shift) or the
# layout's (layout), and finds the worst hold path through every hold cell.
# Sign-off's own copies of the register libraries are read, as sign-off
# reads them. The stage tables tell which repair inserted each cell. A
# reading runs on one thread, so make -j3 takes three at once.
TRACE_SIGNOFF ?= $(TRACE_BUILD)/signoff/sru_top
TRACE_FINAL ?= base/6_final
TRACE_PARTITION_VIEWS ?= $(TRACE_BUILD)/sru_module/flow/results/asap7/sru_module/base
TRACE_BUDGET_VIEWS ?= $(dir $(TRACE_BUDGET_VIEW))
TRACE_LIBERTY ?= $(TRACE_SIGNOFF)/liberty$(FLOW_HOME)/platforms/asap7/lib/NLDM
HOLD_TRACE := $(TRACE)/hold
HOLD_TIMER ?= sta -threads 1 -no_init -exit
HOLD_STAGES := base/3_5_place_dp base/4_1_cts base/5_1_grt base/5_2_route $(TRACE_FINAL)
HOLD_READINGS := real-func-fast real-shift-fast budget-func-fast budget-shift-fast real-layout-fast budget-layout-slow \
  budget-layout-fast real-func-typical real-shift-typical real-func-slow real-shift-slow
hold_part = $(word $(1),$(subst -, ,$(2)))
hold_spef = $(TRACE_SIGNOFF)/parasitics/$(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1)))).spef
hold_views_real = $(TRACE_PARTITION_VIEWS)
hold_views_budget = $(TRACE_BUDGET_VIEWS)
hold_sdc_func = constraints/sru_top/func.sdc
hold_sdc_shift = constraints/sru_top/shift.sdc
hold_sdc_layout = flow/sru_top/layout_constraints.tcl
# the layout's hold uncertainty, margin included; release 1.1's layout kept
# the constraints' 8 ps and repaired to a margin instead
TRACE_HOLD_UNCERTAINTY ?= $(shell sed -n 's/^export LAYOUT_HOLD_UNCERTAINTY *= *//p' flow/sru_top/config.mk)

.PHONY: trace-hold trace-hold-stages

trace-hold: $(HOLD_READINGS:%=$(HOLD_TRACE)/%/hold.tsv) trace-hold-stages
	python3 scripts/hold_trace.py $(HOLD_TRACE) --output $(HOLD_TRACE)/tables.txt --signoff-report $(TRACE_SIGNOFF)/report.json

trace-hold-stages:
	@$(call stage_tables,$(HOLD_TRACE)/stages,$(HOLD_STAGES))

$(HOLD_TRACE)/%/hold.tsv: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@env CHECK_OUTPUT=$(@D) CHECK_TOP=sru_top CHECK_CORNER=$(call hold_part,3,$*) CHECK_CLOCK_TREE=1 \
	  CHECK_LIBERTY=$(TRACE_LIBERTY) \
	  CHECK_NETLISTS=$(TRACE_SIGNOFF)/layout/final.v \
	  CHECK_VIEWS=$(hold_views_$(call hold_part,1,$*))/sru_module_$(call hold_part,3,$*).lib \
	  CHECK_SPEF=$(call hold_spef,$(call hold_part,3,$*)) CHECK_SDC=$(hold_sdc_$(call hold_part,2,$*)) \
	  LAYOUT_SDC=$(hold_sdc_func) LAYOUT_HOLD_UNCERTAINTY=$(TRACE_HOLD_UNCERTAINTY) \
	  BUDGET_VIEW_MOVES=$(TRACE_BUDGET_VIEWS)/sru_module_fast_moves.tcl \
	  $(HOLD_TIMER) scripts/hold_trace.tcl > $(@D)/log 2>&1; \
	  status=$$?; sed 's|^|$*: |' $(@D)/report.txt 2>/dev/null; \
	  [ $$status = 0 ] && [ "$$(tail -1 $(@D)/report.txt)" = PASS ] && [ -s $@ ] || { echo "$*: failed, see $(@D)/log"; exit 1; }

FORCE:
