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

function:
	signoff run signoff/sru_module.toml --only lock,design,bench --out $(BUILD)/signoff/sru_module.function
	signoff run signoff/sru_top.toml --only lock,design,bench --out $(BUILD)/signoff/sru_top.function

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

ci: lock model-test function

clean:
	rm -rf $(BUILD)/*
