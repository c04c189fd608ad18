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

clean:
	rm -rf $(BUILD)/*
