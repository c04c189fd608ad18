SHELL := /bin/bash
BUILD := build
JOBS ?= 4

.PHONY: all ci lock function model model-test signoff handoff clean

all: ci

-include tools/flow.mk
-include flow/sru_module/ci.mk
-include flow/sru_top/ci.mk
-include murphi/model.mk
-include flow/checks.mk
-include flow/trace.mk

lock:
	signoff lock

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function-sru_module function-sru_top

# both configurations at once, since each mutant run is mostly simulation
function:
	$(MAKE) --no-print-directory -j 2 function-sru_module function-sru_top

function-sru_module function-sru_top: function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out $(BUILD)/signoff/$*.function

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

ci: lock model-test function

# every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks; -k lets a failing level leave the others running.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
.PHONY: signoff-sru_module signoff-sru_top

SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory -k signoff-sru_module signoff-sru_top checks

signoff-sru_module: sru_module-final
	signoff run signoff/sru_module.toml -j $(JOBS) --out $(BUILD)/signoff/sru_module $(SIGNOFF_ARGS)

signoff-sru_top: sru_top-eco
	signoff run signoff/sru_top.toml -j $(JOBS) --out $(BUILD)/signoff/sru_top $(SIGNOFF_ARGS)

# hand-off views of both levels, from the signed-off layouts
MODULE_RESULTS ?= $(BUILD)/sru_module/flow/results/asap7/sru_module/base
TOP_RESULTS ?= $(BUILD)/sru_top/flow/results/asap7/sru_top/eco
SPEF_sru_module_typical ?= $(BUILD)/signoff/sru_module/parasitics/TT.spef
SPEF_sru_top_typical ?= $(BUILD)/signoff/sru_top/parasitics/TT.spef
SIGNOFF_sru_module ?= $(BUILD)/signoff/sru_module
SIGNOFF_sru_top ?= $(BUILD)/signoff/sru_top
PARTITION_CHECKS := $(BUILD)/checks
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff-budgets integration-figures

# the figures of the integration notes, from the views and the sign-off and
# scan runs that made them
integration-figures:
	mkdir -p $(HANDOFF)
	python3 scripts/integration_figures.py --top-def $(TOP_RESULTS)/6_final.def --partition-lef $(MODULE_LEF) \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner)=$(MODULE_RESULTS)/sru_module_$(corner).lib) \
	  --top-report $(SIGNOFF_sru_top)/report.json --partition-report $(SIGNOFF_sru_module)/report.json \
	  --top-chains $(CHECKS)/scan/sru_top/trace/chains.tsv --partition-chains $(PARTITION_CHECKS)/scan/sru_module/trace/chains.tsv \
	  > $(HANDOFF)/figures.rst.new && mv $(HANDOFF)/figures.rst.new $(HANDOFF)/figures.rst
	cat $(HANDOFF)/figures.rst

# Every budget set's slack goes into the hand-off. A set that is not in force
# may miss, since it is kept for reference, but each must have run, and the
# set in force must pass.
handoff-budgets:
	rm -rf $(CHECKS)/budgets
	-$(MAKE) --no-print-directory -k $(BUDGET_SETS:%=checks-budgets-%)
	@for set in $(BUDGET_SETS); do report=$(CHECKS)/budgets/$$set/report.txt; \
	  tail -1 $$report 2>/dev/null | grep -qx 'PASS\|FAIL' && ! grep -q '^error:' $$report \
	  || { echo "error: the budget check of $$set did not run to its end"; exit 1; }; done
	@[ "$$(tail -1 $(CHECKS)/budgets/$(BUDGET_IN_FORCE)/report.txt)" = PASS ] \
	  || { echo "error: the budget set in force, $(BUDGET_IN_FORCE), misses"; exit 1; }

handoff: handoff-budgets
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory integration-figures
	mkdir -p $(HANDOFF)/sru_module $(HANDOFF)/sru_top $(HANDOFF)/slack/flat
	cp $(MODULE_RESULTS)/6_final.gds $(HANDOFF)/sru_module/sru_module.gds
	cp $(MODULE_LEF) $(HANDOFF)/sru_module/sru_module.lef
	cp $(HANDOFF_CORNERS:%=$(MODULE_RESULTS)/sru_module_%.lib) $(HANDOFF)/sru_module/
	cp $(NETLIST_sru_module) $(HANDOFF)/sru_module/sru_module.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SPEF_sru_module_$(corner)) $(HANDOFF)/sru_module/sru_module_$(corner).spef &&) true
	$(foreach set,$(BUDGET_SETS),mkdir -p $(HANDOFF)/sru_module/$(set) && cp signoff/budgets/sru_module_$(set).toml \
	  $(MODES:%=$(call budget_sdc,$(set),%)) $(HANDOFF)/sru_module/$(set)/ &&) true
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/sru_top/sru_top.gds
	cp $(NETLIST_sru_top) $(HANDOFF)/sru_top/sru_top.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SPEF_sru_top_$(corner)) $(HANDOFF)/sru_top/sru_top_$(corner).spef &&) true
	cp $(MODES:%=constraints/sru_top/%.sdc) $(HANDOFF)/sru_top/
	cp $(foreach set,$(BUDGET_SETS),$(foreach table,pins_$(set).tsv ports_$(set).tsv groups_$(set).rst, \
	  $(CHECKS)/budgets/$(set)/$(table))) $(HANDOFF)/slack/
	cp $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CHECKS)/flat/$(mode)/$(corner)/ports_$(mode)_$(corner).tsv)) \
	  $(HANDOFF)/slack/flat/

# The DRC check draws a share of the die's windows. These runs draw others on
# the built layouts, one run at a time, and drc-windows lists which windows
# each draw reached, counting the whole sign-off run's draw first.
DRC_SEEDS_sru_module ?= 1 2 3 4 5 6
DRC_SEEDS_sru_top ?= 1 2 3 4
DRC_FIRST_sru_module ?= $(SIGNOFF_sru_module)
DRC_FIRST_sru_top ?= $(SIGNOFF_sru_top)

.PHONY: drc-seeds-sru_module drc-seeds-sru_top drc-windows

drc-seeds-sru_module drc-seeds-sru_top: drc-seeds-%:
	$(foreach seed,$(DRC_SEEDS_$*),signoff run signoff/$*.toml --only drc --seed $(seed) -j $(JOBS) -v --out $(BUILD)/drc/$*-seed$(seed) &&) true

drc-windows:
	python3 scripts/drc_windows.py --def $(MODULE_RESULTS)/6_final.def --macro fakeregfile_128x64 --via sram_via4_5_216_72 \
	  $(DRC_FIRST_sru_module) $(DRC_SEEDS_sru_module:%=$(BUILD)/drc/sru_module-seed%) > runs/drc_windows_sru_module.txt.new
	python3 scripts/drc_windows.py --def $(TOP_RESULTS)/6_final.def --block sru_module $(MODULE_RESULTS)/6_final.def \
	  $(DRC_FIRST_sru_top) $(DRC_SEEDS_sru_top:%=$(BUILD)/drc/sru_top-seed%) > runs/drc_windows_sru_top.txt.new
	mv runs/drc_windows_sru_module.txt.new runs/drc_windows_sru_module.txt
	mv runs/drc_windows_sru_top.txt.new runs/drc_windows_sru_top.txt

clean:
	rm -rf $(BUILD)/*
