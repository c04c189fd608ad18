-include tools/checks.mk

CHECKS := $(BUILD)/checks
FLOW_HOME ?= /opt/orfs/flow
CHECK_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_MODEL := rtl/models/fakeregfile_128x64.v
CORNERS := slow fast
MODES := func shift

# final views of each level, as the sign-off run writes them
NETLIST_sru_module ?= $(BUILD)/signoff/sru_module/layout/final.v
NETLIST_sru_top ?= $(BUILD)/signoff/sru_top/layout/final.v
SPEF_sru_module_slow ?= $(BUILD)/signoff/sru_module/parasitics/SS.spef
SPEF_sru_module_fast ?= $(BUILD)/signoff/sru_module/parasitics/FF.spef
SPEF_sru_top_slow ?= $(BUILD)/signoff/sru_top/parasitics/SS.spef
SPEF_sru_top_fast ?= $(BUILD)/signoff/sru_top/parasitics/FF.spef
MODULE_LEF ?= $(BUILD)/sru_module/flow/results/asap7/sru_module/base/sru_module.lef

# synthesized netlists
SYNTH_sru_module ?= $(BUILD)/sru_module/flow/results/asap7/sru_module/base/1_2_yosys.v
SYNTH_sru_top ?= $(BUILD)/sru_top/flow/results/asap7/sru_top/base/1_2_yosys.v

# Views from before the clock tree and routing can stand in while those are
# built: CHECK_CLOCK_TREE=0 keeps the clocks ideal in flat timing and times
# the ports from the clock edge, a DEF in DEF_sru_module replaces the
# partition's netlist and its parasitics with estimates from placement, and
# empty SPEF variables leave wires out.
CHECK_CLOCK_TREE ?= 1
DEF_sru_module ?=

# the top is linked with the partition's netlist in every instance
linked_sru_module = $(NETLIST_sru_module)
linked_sru_top = $(NETLIST_sru_top) $(NETLIST_sru_module)
synth_linked_sru_module = $(SYNTH_sru_module)
synth_linked_sru_top = $(SYNTH_sru_top) $(SYNTH_sru_module)
observe_sru_module = rx_out_valid rx_out_error rx_align_marker rx_align_error rx_align_own_valid rx_align_far_aligned rx_align_missed phy_tx_valid ring_out_valid
observe_sru_top = fab_tx_ready fab_tx_credit fab_rx_valid fab_rx_error phy_tx_valid ring_out_valid
slvt_blocks_sru_top = --lef $(MODULE_LEF)

# The stand-alone timer reads each partition's parasitics by instance, which
# the layout's timer still refuses for instance names that hold brackets, such
# as partition[0].u_module, while it reads them for a bare name. It times the
# top with its partitions, on as many threads as the flow.
FLAT_TIMER ?= sta -threads $(FLOW_CORES) -no_init -exit

# A timer check keeps its result lines in report.txt. It passes only on exit
# status 0 with PASS as the report's last line, so a crash or a report that
# stops early fails.
timer_check = rm -rf $(3) && mkdir -p $(3) && \
  { env $(4) CHECK_OUTPUT=$(3) $(1) scripts/$(2) > $(3)/log 2>&1; status=$$?; }; \
  cat $(3)/report.txt 2>/dev/null; \
  tail -1 $(3)/report.txt 2>/dev/null | grep -qx 'PASS\|FAIL' || { echo "error: the run stopped early, see $(3)/log"; false; } \
  && [ $$status = 0 ] && [ "$$(tail -1 $(3)/report.txt)" = PASS ]

# port budgets
# The partition's sign-off includes one budget set, the one in force. Every
# set in signoff/budgets can be checked against flat timing. The runs that
# give the outside delays are prerequisites, so one make command times them
# once for all sets; BUDGET_RUNS= reads the last runs' tables instead.
BUDGET_SETS := $(patsubst signoff/budgets/sru_module_%.toml,%,$(wildcard signoff/budgets/sru_module_v*.toml))
BUDGET_IN_FORCE := $(shell sed -n 's|.*signoff/budgets/sru_module_\(v[0-9]*\)\.toml.*|\1|p' signoff/sru_module.toml)
BUDGET_RUNS ?= $(foreach mode,$(MODES),$(CORNERS:%=checks-flat-$(mode)-%) $(CORNERS:%=checks-partition-$(mode)-%))
PORTS_sru_module ?= $(MODULE_LEF)

# The second set takes flat timing's outside delays with 30 ps either way,
# the bar that the clock balance check holds each partition's registers to
# against the strip's (Specification, Cross-boundary paths).
BUDGET_SETUP_MARGIN := 30
BUDGET_HOLD_MARGIN := 30

LEVELS := sru_module sru_top
CHECK_TARGETS := $(LEVELS:%=checks-slvt-%) \
  $(foreach level,$(LEVELS),$(CORNERS:%=checks-clocks-$(level)-%)) \
  $(LEVELS:%=checks-scan-%) \
  $(foreach level,$(LEVELS),checks-four-state-$(level)-synth checks-four-state-$(level)-final) \
  $(foreach mode,$(MODES),$(CORNERS:%=checks-flat-$(mode)-%)) \
  checks-budgets-$(BUDGET_IN_FORCE) checks-sdc-sru_module checks-pins-sru_top \
  checks-bench-old-rtl checks-cases

# The check targets are patterns, which make never applies to phony targets.
.PHONY: checks checks-cases

# Every check runs, whatever the others give.
checks:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $(CHECK_TARGETS) && echo "checks: PASS" || { echo "checks: FAIL"; exit 1; }

# SLVT share of each level's own cells
# The top of release 1.2 keeps at most the 2,953 SLVT cells that it had before
# its layout was timed through the budget views, and at most 4,043 hold
# buffers: release 1.1's 7,903 less the 3,860 behind partition outputs that
# neither sign-off nor the budget check needed (runs/sru_top_recovery.rst).
slvt_bars_sru_top = --max-slvt 2953 --max-hold 4043

checks-slvt-%:
	python3 scripts/slvt_share.py $(NETLIST_$*) --top $* $(CHECK_LEFS:%=--lef %) $(slvt_blocks_$*) $(slvt_bars_$*)

# the top's pins at their places in release 1.1
PINS_DEF_sru_top ?= $(BUILD)/sru_top/flow/results/asap7/sru_top/eco/6_final.def

checks-pins-sru_top:
	python3 scripts/pin_places.py $(PINS_DEF_sru_top) --source sru_top --output flow/sru_top/pins_released.tcl --compare

# clock arrivals at registers, SRAMs and partitions
checks-clocks-sru_module-%:
	@$(call timer_check,$(CHECK_TIMER),clock_arrival.tcl,$(CHECKS)/clocks/sru_module/$*, \
	  CHECK_TOP=sru_module CHECK_CORNER=$* CHECK_NETLISTS="$(linked_sru_module)" CHECK_DEF="$(DEF_sru_module)" \
	  CHECK_SPEF="$(if $(DEF_sru_module),,$(SPEF_sru_module_$*))" CHECK_SDC=constraints/sru_module/func.sdc \
	  CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE))

checks-clocks-sru_top-%:
	@$(call timer_check,$(FLAT_TIMER),clock_arrival.tcl,$(CHECKS)/clocks/sru_top/$*, \
	  CHECK_TOP=sru_top CHECK_CORNER=$* CHECK_NETLISTS="$(linked_sru_top)" CHECK_PARTITION=sru_module \
	  CHECK_SPEF="$(SPEF_sru_top_$*)" CHECK_PARTITION_SPEF="$(SPEF_sru_module_$*)" \
	  CHECK_SDC=constraints/sru_top/func.sdc CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE))

# scan chains traced in the netlist, then shifted in simulation
checks-scan-%:
	@$(call timer_check,$(CHECK_TIMER),scan_chains.tcl,$(CHECKS)/scan/$*/trace, \
	  CHECK_TOP=$* CHECK_CORNER=slow CHECK_NETLISTS="$(linked_$*)" CHECK_SDC=constraints/$*/shift.sdc \
	  CHECK_CLOCK_TREE=0); \
	traced=$$?; \
	python3 scripts/scan_shift.py $(CHECKS)/scan/$*/trace/chains.tsv $(linked_$*:%=--netlist %) --top $* \
	  --model $(SRAM_MODEL) --output $(CHECKS)/scan/$*/shift --simulate "$(CHECK_SIMULATE)" \
	  && [ $$traced = 0 ]

# control outputs known after reset, from an all-X start
checks-four-state-%-synth:
	python3 scripts/four_state.py $(synth_linked_$*:%=--netlist %) --top $* --model $(SRAM_MODEL) \
	  --clock clk=0.941 --clock ring_clk=5.0 --reset rst_n=clk --reset ring_rst_n=ring_clk \
	  --observe $(observe_$*) --output $(CHECKS)/four_state/$*/synth --simulate "$(CHECK_SIMULATE)"

checks-four-state-%-final:
	python3 scripts/four_state.py $(linked_$*:%=--netlist %) --top $* --model $(SRAM_MODEL) \
	  --clock clk=0.941 --clock ring_clk=5.0 --reset rst_n=clk --reset ring_rst_n=ring_clk \
	  --observe $(observe_$*) --output $(CHECKS)/four_state/$*/final --simulate "$(CHECK_SIMULATE)"

# flat timing of the top with the partition in every instance
checks-flat-%:
	@$(call timer_check,$(FLAT_TIMER),flat_timing.tcl,$(CHECKS)/flat/$(subst -,/,$*), \
	  CHECK_TOP=sru_top CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_NETLISTS="$(linked_sru_top)" CHECK_PARTITION=sru_module \
	  CHECK_SPEF="$(SPEF_sru_top_$(word 2,$(subst -, ,$*)))" \
	  CHECK_PARTITION_SPEF="$(SPEF_sru_module_$(word 2,$(subst -, ,$*)))" \
	  CHECK_SDC=constraints/sru_top/$(word 1,$(subst -, ,$*)).sdc CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE))

# the partition alone, with the port delays of its own constraints
checks-partition-%:
	@$(call timer_check,$(FLAT_TIMER),partition_ports.tcl,$(CHECKS)/partition/$(subst -,/,$*), \
	  CHECK_TOP=sru_module CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_NETLISTS="$(linked_sru_module)" CHECK_SPEF="$(SPEF_sru_module_$(word 2,$(subst -, ,$*)))" \
	  CHECK_SDC=constraints/sru_module/$(word 1,$(subst -, ,$*)).sdc CHECK_CLOCK_TREE=$(CHECK_CLOCK_TREE))

# every pin of every instance against a budget set, setup at the slow corner
# and hold at the fast one, in both modes
checks-budgets-%: $(BUDGET_RUNS)
	python3 scripts/port_budgets.py slack --budgets signoff/budgets/sru_module_$*.toml --name $* \
	  --runs $(CHECKS) --output $(CHECKS)/budgets/$*

# The constraints of the set in force stand in constraints/sru_module, and
# those of every other set in a folder of the set's name.
budget_sdc = $(if $(filter $(1),$(BUDGET_IN_FORCE)),constraints/sru_module/$(2).sdc,constraints/sru_module/$(1)/$(2).sdc)
budget_sdc_command = python3 scripts/port_budgets.py sdc --budgets signoff/budgets/sru_module_$(1).toml \
  --ports $(PORTS_sru_module) --template constraints/sru_module/$(2).sdc.in --mode $(2) --output $(call budget_sdc,$(1),$(2))

# The layout repairs hold in one mode, so its constraints take the function
# mode's delays with the lowest early bound of both modes, and the shift
# mode's hold then holds too.
layout_sdc_command = python3 scripts/port_budgets.py sdc --budgets signoff/budgets/sru_module_$(BUDGET_IN_FORCE).toml \
  --ports $(PORTS_sru_module) --template constraints/sru_module/func.sdc.in --mode func --hold-modes shift \
  --output constraints/sru_module/layout.sdc

# the committed constraints against their template and budget set
checks-sdc-sru_module:
	@status=0; $(foreach set,$(BUDGET_SETS),$(foreach mode,$(MODES),$(call budget_sdc_command,$(set),$(mode)) --compare \
	  || status=1;)) $(layout_sdc_command) --compare || status=1; exit $$status

.PHONY: budgets-derive budgets-sdc

# the second set from flat timing, then the constraints of every set
budgets-derive: $(BUDGET_RUNS)
	python3 scripts/port_budgets.py derive --runs $(CHECKS) --base signoff/budgets/sru_module_v1.toml \
	  --setup-margin $(BUDGET_SETUP_MARGIN) --hold-margin $(BUDGET_HOLD_MARGIN) \
	  --output signoff/budgets/sru_module_v2.toml

budgets-sdc:
	$(foreach set,$(BUDGET_SETS),$(foreach mode,$(MODES),$(call budget_sdc_command,$(set),$(mode)) &&)) $(layout_sdc_command)

# Views of the partition for the top's layout flow, whose pins hold the top's
# side of each port to the budget set in force: each pin moves by the
# partition's own slack there (scripts/port_budgets.py, views). They are made
# from the partition's sign-off views and its own runs, which the budget check
# reads too, and the top's synthesis, sign-off and the checks read the real
# views. A scan output drives the next partition's scan input of the same
# chain, so that link is held once, at the output, and so is each ring link
# between neighbouring partitions in the fast view. The slow view leaves the
# ring's pins as they are (scripts/port_budgets.py). The PHY outputs keep
# their real early clock-to-output in the fast view: they drive the top's PHY
# ports directly, whose own hold the budget's lower bound of -30 ps asks
# nothing of, and moving them to that bound took 1,300 hold buffers that
# neither sign-off nor the budget check needed (runs/sru_top_recovery.rst).

SRU_MODULE_BUDGET_VIEWS := $(BUILD)/sru_top/budget_views
SRU_MODULE_REAL_VIEWS ?= $(BUILD)/sru_module/flow/results/asap7/sru_module/base

$(SRU_MODULE_BUDGET_VIEWS)/sru_module_%.lib $(SRU_MODULE_BUDGET_VIEWS)/sru_module_%_moves.tcl: \
  $(SRU_MODULE_REAL_VIEWS)/sru_module_%.lib $(NETLIST_sru_module) \
  $(SPEF_sru_module_slow) $(SPEF_sru_module_fast) constraints/sru_module/func.sdc scripts/partition_ports.tcl \
  scripts/port_budgets.py
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory checks-partition-func-$*
	python3 scripts/port_budgets.py views --runs $(CHECKS) --view $< --corner $* \
	  --joined scan_out=scan_in $(if $(filter fast,$*),ring_out_data=ring_in_data ring_out_valid=ring_in_valid --keep-early phy_tx) \
	  --output $(SRU_MODULE_BUDGET_VIEWS)/sru_module_$*.lib --moves $(SRU_MODULE_BUDGET_VIEWS)/sru_module_$*_moves.tcl

# Every stage of the top times through the views, so each stage's stamp
# holds them. The stages that read the layout's constraints hold the fast
# view's moves of the outputs too, which those give back at the level's
# output ports.
$(foreach stage,floorplan place_gp place cts grt route finish eco,$(sru_top_stamps)/$(stage).sum): \
  $(CORNERS:%=$(SRU_MODULE_BUDGET_VIEWS)/sru_module_%.lib)
$(foreach stage,cts route,$(sru_top_stamps)/$(stage).sum): $(SRU_MODULE_BUDGET_VIEWS)/sru_module_fast_moves.tcl

# The partition's sign-off run writes its final netlist and parasitics.
$(NETLIST_sru_module) $(SPEF_sru_module_slow) $(SPEF_sru_module_fast):
	@echo "error: no $@; the partition's sign-off run (make signoff-sru_module) writes it"; false

# The top's final netlist against that of the previous release
# (PREVIOUS_NETLIST_sru_top), in function mode: scan_en and test_mode are held
# at 0, and the scan outputs are taken off both netlists because the layout
# orders the chains anew. Every register is paired by name, and the partitions
# are compared at their pins.
PREVIOUS_NETLIST_sru_top ?=
RELEASE_NETLIST_sru_top ?= $(NETLIST_sru_top)
release_equivalence := $(CHECKS)/release_equivalence

.PHONY: checks-release-equivalence
checks-release-equivalence:
	@[ -n "$(PREVIOUS_NETLIST_sru_top)" ] \
	  || { echo "error: give the previous release's final netlist of the top as PREVIOUS_NETLIST_sru_top"; exit 1; }
	rm -rf $(release_equivalence) && mkdir -p $(release_equivalence)/inputs
	python3 scripts/netlist_without_ports.py $(PREVIOUS_NETLIST_sru_top) --top sru_top --port scan_out \
	  --output $(release_equivalence)/inputs/golden.v
	python3 scripts/netlist_without_ports.py $(RELEASE_NETLIST_sru_top) --top sru_top --port scan_out \
	  --output $(release_equivalence)/inputs/candidate.v
	@$(call equivalence_netlists,$$(realpath $(release_equivalence)),sru_top,$(call sru_top_setting,LIB_FILES), \
	  clk ring_clk,scan_en=0 test_mode=0)

# The bench must catch the RTL of two earlier commits, each in the runs of its
# list and each run for the reason after its name, and every run must pass on
# rtl/. Release 1.0 (BENCH_OLD_RTL) fails the phases of STATUS bits 2 and 3 and
# the bursts on modules 0 to 4, and release 1.2 (BENCH_RELEASE_RTL) those bursts
# and the snapshot reads across short core resets. Every copy goes through the
# simulator and through Verilator.
BENCH_OLD_RTL ?= 8db3b64
BENCH_OLD_FAILS := 'test=ring_reset:bits 3:2' 'test=ring:bits 3:2' 'test=five:(R6)'
BENCH_RELEASE_RTL ?= 60ab4e1
BENCH_RELEASE_FAILS := 'test=five:(R6)' 'test=ring:(M9)'
bench_levels := $(CHECKS)/bench_levels
bench_run = CHECK_SIMULATE='$(CHECK_SIMULATE)' FLOW_CORES=$(FLOW_CORES) scripts/run_bench.sh

.PHONY: checks-bench-old-rtl
checks-bench-old-rtl:
	rm -rf $(bench_levels) && mkdir -p $(bench_levels)/old $(bench_levels)/release $(bench_levels)/new
	git archive $(BENCH_OLD_RTL) rtl | tar -x -C $(bench_levels)/old
	git archive $(BENCH_RELEASE_RTL) rtl | tar -x -C $(bench_levels)/release
	cp -r tb $(bench_levels)/old/
	cp -r tb $(bench_levels)/release/
	cp -r rtl tb $(bench_levels)/new/
	@status=0; for kind in simulator verilator; do \
	  echo "old RTL ($(BENCH_OLD_RTL)), $$kind:"; \
	  $(bench_run) $(bench_levels)/old $$kind $(BENCH_OLD_FAILS) || status=1; \
	  echo "release RTL ($(BENCH_RELEASE_RTL)), $$kind:"; \
	  $(bench_run) $(bench_levels)/release $$kind $(BENCH_RELEASE_FAILS) || status=1; \
	  echo "rtl/, $$kind:"; \
	  $(bench_run) $(bench_levels)/new $$kind || status=1; \
	done; \
	[ $$status = 0 ] && echo "checks-bench-old-rtl: PASS" || { echo "checks-bench-old-rtl: FAIL"; exit 1; }

# Each check must fail on its bad case in tests/cases, and for the reason that
# the case was made for.
cases := $(CHECKS)/cases
CASES := slvt_share slvt_cells hold_buffers pin_places slvt_share_unknown clock_arrival flat_timing scan_chains scan_plain \
  scan_shift four_state \
  port_budgets budget_sdc budget_views
expect_fail = tail -1 $(cases)/$(1).log | grep -qx FAIL && grep -q -e $(2) $(cases)/$(1).log \
  && echo "$(1): fails on its bad case" || { echo "$(1): not the expected failure, see $(cases)/$(1).log"; false; }

checks-cases: $(CASES:%=checks-case-%)

$(CASES:%=checks-case-%): | $(cases)

$(cases):
	mkdir -p $@

checks-case-slvt_share:
	! python3 scripts/slvt_share.py tests/cases/slvt_share/slvt_heavy.v $(CHECK_LEFS:%=--lef %) > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^slvt_share_slvt_heavy  50.0% against 35%')

checks-case-slvt_cells:
	! python3 scripts/slvt_share.py tests/cases/slvt_share/slvt_heavy.v $(CHECK_LEFS:%=--lef %) --limit 60 --max-slvt 1 \
	  > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^slvt_cells_slvt_heavy  2 against at most 1$$')

checks-case-hold_buffers:
	! python3 scripts/slvt_share.py tests/cases/slvt_share/hold_heavy.v $(CHECK_LEFS:%=--lef %) --max-hold 1 \
	  > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^hold_buffers_hold_heavy  2 against at most 1$$')

checks-case-pin_places:
	! python3 scripts/pin_places.py tests/cases/pin_places/moved.def --source moved \
	  --output tests/cases/pin_places/pins.tcl --compare > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^pins_moved  1 of 2 pins differ from tests/cases/pin_places/pins.tcl')

checks-case-slvt_share_unknown:
	! python3 scripts/slvt_share.py tests/cases/slvt_share/unknown_cell.v $(CHECK_LEFS:%=--lef %) > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^error: unparsed statement or unknown cell: MYSTERY')

checks-case-clock_arrival:
	! env CHECK_TOP=late_sram_clock CHECK_CORNER=slow CHECK_CLOCK_TREE=0 CHECK_OUTPUT=$(cases)/$@ \
	  CHECK_NETLISTS=tests/cases/clock_arrival/late_sram_clock.v CHECK_SDC=tests/cases/clock_arrival/late_sram_clock.sdc \
	  $(CHECK_TIMER) scripts/clock_arrival.tcl > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'u_memory/wclk: .* miss$$')

checks-case-flat_timing:
	! env CHECK_TOP=slow_boundary CHECK_MODE=func CHECK_CORNER=slow CHECK_CLOCK_TREE=0 CHECK_OUTPUT=$(cases)/$@ \
	  CHECK_NETLISTS=tests/cases/flat_timing/slow_boundary.v CHECK_PARTITION=slow_part \
	  CHECK_SDC=tests/cases/flat_timing/slow_boundary.sdc $(FLAT_TIMER) scripts/flat_timing.tcl > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^flat_setup_slow_boundary_func_slow  .* missed$$')

checks-case-scan_chains:
	! env CHECK_TOP=mixed_clocks CHECK_CORNER=slow CHECK_CLOCK_TREE=0 CHECK_OUTPUT=$(cases)/$@ \
	  CHECK_NETLISTS=tests/cases/scan_chains/mixed_clocks.v CHECK_SDC=tests/cases/scan_chains/mixed_clocks.sdc \
	  $(CHECK_TIMER) scripts/scan_chains.tcl > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'holds flip-flops of .* and .*  miss$$')

checks-case-scan_plain:
	! env CHECK_TOP=plain_register CHECK_CORNER=slow CHECK_CLOCK_TREE=0 CHECK_OUTPUT=$(cases)/$@ \
	  CHECK_NETLISTS=tests/cases/scan_chains/plain_register.v CHECK_SDC=tests/cases/scan_chains/plain_register.sdc \
	  $(CHECK_TIMER) scripts/scan_chains.tcl > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^1 flip-flops without a scan input lie outside the synchronizers. first u_mask_control.mask_refused  miss$$')

# The chain is whole in the netlist, so the trace passes and only the shift fails.
checks-case-scan_shift:
	env CHECK_TOP=scan_enable_open CHECK_CORNER=slow CHECK_CLOCK_TREE=0 CHECK_OUTPUT=$(cases)/$@_trace \
	  CHECK_NETLISTS=tests/cases/scan_shift/scan_enable_open.v CHECK_SDC=tests/cases/scan_shift/scan_enable_open.sdc \
	  $(CHECK_TIMER) scripts/scan_chains.tcl > $(cases)/$@_trace.log 2>&1
	! python3 scripts/scan_shift.py $(cases)/$@_trace/chains.tsv --netlist tests/cases/scan_shift/scan_enable_open.v \
	  --top scan_enable_open --output $(cases)/$@ --simulate "$(CHECK_SIMULATE)" > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^scan_out\[0\] on clk: 3 flip-flops.* miss$$')

checks-case-four_state:
	! python3 scripts/four_state.py --netlist tests/cases/four_state/unreset_valid.v --top unreset_valid \
	  --clock clk=0.941 --clock ring_clk=5.0 --reset rst_n=clk --reset ring_rst_n=ring_clk \
	  --observe phy_tx_valid ring_out_valid --output $(cases)/$@ --simulate "$(CHECK_SIMULATE)" > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^phy_tx_valid: .* miss$$')

checks-case-port_budgets:
	! python3 scripts/port_budgets.py slack --budgets tests/cases/port_budgets/budgets.toml --name case --modes func \
	  --runs tests/cases/port_budgets/runs --output $(cases)/$@ > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^budget_case_func_phy_rx  setup -80.0 ps (partition_1).*  miss$$')

checks-case-budget_sdc:
	! python3 scripts/port_budgets.py sdc --budgets tests/cases/port_budgets/budgets.toml \
	  --ports tests/cases/port_budgets/partition.v --top case_part --template tests/cases/port_budgets/func.sdc.in \
	  --mode func --output tests/cases/port_budgets/stale_func.sdc --compare > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^tests/cases/port_budgets/stale_func.sdc  differs from .*  miss$$')

checks-case-budget_views:
	! python3 scripts/port_budgets.py views --runs tests/cases/port_budgets/runs --corner slow \
	  --view tests/cases/port_budgets/partition_slow.lib --output $(cases)/$@.lib > $(cases)/$@.log 2>&1
	@$(call expect_fail,$@,'^error: .*: rx_out_valid has no setup_rising or clock edge table to move$$')
