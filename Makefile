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

lock:
	signoff lock

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function-sru_module function-sru_top

# both levels at once, since each mutant run is mostly simulation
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
MODULE_RESULTS := $(BUILD)/sru_module/flow/results/asap7/sru_module/base
TOP_RESULTS := $(BUILD)/sru_top/flow/results/asap7/sru_top/eco
HANDOFF := $(BUILD)/handoff

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sru_module $(HANDOFF)/sru_top
	cp $(MODULE_RESULTS)/6_final.gds $(HANDOFF)/sru_module/sru_module.gds
	cp $(MODULE_RESULTS)/sru_module.lef $(MODULE_RESULTS)/sru_module_*.lib $(HANDOFF)/sru_module/
	cp $(BUILD)/signoff/sru_module/layout/final.v $(HANDOFF)/sru_module/sru_module.v
	cp $(BUILD)/signoff/sru_module/parasitics/*.spef $(HANDOFF)/sru_module/
	cp constraints/sru_module/*.sdc signoff/budgets/sru_module_*.toml $(HANDOFF)/sru_module/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/sru_top/sru_top.gds
	cp $(BUILD)/signoff/sru_top/layout/final.v $(HANDOFF)/sru_top/sru_top.v
	cp $(BUILD)/signoff/sru_top/parasitics/*.spef $(HANDOFF)/sru_top/
	cp constraints/sru_top/*.sdc $(HANDOFF)/sru_top/
	mkdir -p $(HANDOFF)/flat_timing
	for report in $(CHECKS)/flat/*/*/ports_*.tsv; do cp $$report $(HANDOFF)/flat_timing/; done

clean:
	rm -rf $(BUILD)/*
