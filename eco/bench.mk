# The bench of release 1.1 on copies of rtl/ and tb/ with the ECO's patches, and on the released
# RTL with the same bench. Each level's runs go through the simulator and through Verilator.
ECO_BENCH := $(BUILD)/eco/bench
ECO_RTL_PATCH ?= eco/rtl.patch

.PHONY: eco-bench eco-bench-1.0 eco-bench-1.1

eco-bench: eco-bench-1.1

eco-bench-1.0 eco-bench-1.1: eco-bench-%:
	rm -rf $(ECO_BENCH)/$*
	mkdir -p $(ECO_BENCH)/$*
	cp -r rtl tb $(ECO_BENCH)/$*/
	patch -d $(ECO_BENCH)/$* -p1 --no-backup-if-mismatch < eco/tb.patch
	$(if $(filter 1.1,$*),patch -d $(ECO_BENCH)/$* -p1 --no-backup-if-mismatch < $(ECO_RTL_PATCH))
	status=0; \
	CHECK_SIMULATE='$(CHECK_SIMULATE)' eco/run_bench.sh $(ECO_BENCH)/$* simulator || status=1; \
	eco/run_bench.sh $(ECO_BENCH)/$* verilator || status=1; \
	exit $$status
