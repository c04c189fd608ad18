FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
EQCHECK_WALL ?= 900
ABSTRACT_STAGE ?= 6_final
ABSTRACT_CORNERS ?= slow typical fast

FLOW_DESIGNS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
FLOW_RTL := $(wildcard rtl/*.v rtl/*.vh)

# settings of the router's own for a design, as NAME_ROUTER_SETTINGS
-include $(wildcard tools/*_router.mk)

.PHONY: FORCE
FORCE:

# hook scripts of a design that the variables matching $(2) name
flow_hooks = $(wildcard $(filter flow/$(1)/%.tcl,$(shell sed -n -E 's/^export ($(2)) *= *//p' flow/$(1)/config.mk)))

# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp holds the checksums of its inputs and is rewritten only when one
# of them differs, and the stage's results depend on the stamp alone. The
# files in $(1) are checked besides the prerequisites.
define flow_stamp
@mkdir -p $(@D)
@md5sum $(sort $(filter-out FORCE,$^) $(1)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# targets of each design that has flow/NAME/config.mk
define flow_design
$(1)_platform := $$(shell sed -n 's/^export PLATFORM *= *//p' flow/$(1)/config.mk)
$(1)_work := $$(BUILD)/$(1)/flow
$(1)_results := $$($(1)_work)/results/$$($(1)_platform)/$(1)/base
$(1)_logs := $$($(1)_work)/logs/$$($(1)_platform)/$(1)/base
$(1)_reports := $$($(1)_work)/reports/$$($(1)_platform)/$(1)/base
$(1)_stamps := $$($(1)_work)/stamps
$(1)_eqcheck := $$(BUILD)/$(1)/eqcheck
$(1)_orfs := $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$(CURDIR)/$$($(1)_work) \
  NUM_CORES=$$(FLOW_CORES) OPENROAD_EXE=$$(shell command -v $$(LAYPNR)) YOSYS_EXE=$$(shell command -v $$(GATESYN)) \
  $$($(1)_ROUTER_SETTINGS)
# a setting of the stock flow for this design, read when a stamp needs it
$(1)_setting = $$(shell $$($(1)_orfs) print-$$(1) | sed -n 's/^$$(1): //p')
$(1)_settings := flow/$(1)/config.mk $$(wildcard constraints/$(1)/*.sdc tools/$(1)_router.mk tools/layer_parasitics.tcl)
$(1)_floorplan_hooks := $$(call flow_hooks,$(1),FOOTPRINT_TCL|MACRO_PLACEMENT_TCL|PDN_TCL|TAPCELL_TCL|[A-Z]+_(FLOORPLAN|MACRO_PLACE|TAPCELL|PDN)_TCL)
$(1)_global_place_hooks := $$(call flow_hooks,$(1),[A-Z]+_(GLOBAL_PLACE_SKIP_IO|IO_PLACEMENT|GLOBAL_PLACE)_TCL)
$(1)_detail_place_hooks := $$(call flow_hooks,$(1),[A-Z]+_(RESIZE|DETAIL_PLACE)_TCL)
$(1)_clock_tree_hooks := $$(call flow_hooks,$(1),[A-Z]+_CTS_TCL)
$(1)_global_route_hooks := $$(call flow_hooks,$(1),[A-Z]+_GLOBAL_ROUTE_TCL) $$(wildcard tools/$(1)_global_route.tcl)
$(1)_detail_route_hooks := $$(call flow_hooks,$(1),[A-Z]+_DETAIL_ROUTE_TCL) $$(wildcard tools/$(1)_detail_route.tcl)
$(1)_finish_hooks := $$(call flow_hooks,$(1),[A-Z]+_(FILLCELL|DENSITY_FILL|FINAL_REPORT)_TCL)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place-gp $(1)-place $(1)-equivalence $(1)-cts $(1)-grt $(1)-route \
  $(1)-finish $(1)-gds $(1)-abstract $(1)-final $(1)-run

$(1)-synth: $$($(1)_results)/1_2_yosys.v
$(1)-floorplan: $$($(1)_results)/2_floorplan.odb
$(1)-place-gp: $$($(1)_results)/3_3_place_gp.def
$(1)-place: $$($(1)_results)/3_place.def
$(1)-equivalence: $$($(1)_eqcheck)/eqcheck.log
$(1)-cts: $$($(1)_results)/4_cts.odb
$(1)-grt: $$($(1)_results)/5_1_grt.odb
$(1)-route: $$($(1)_results)/5_2_route.odb
$(1)-finish: $$($(1)_results)/6_final.def
$(1)-gds: $$($(1)_results)/6_final.gds
$(1)-abstract: $$($(1)_results)/$(1).lef

# everything from synthesis to the hand-off views
$(1)-final: $(1)-gds $(1)-abstract

# synthesis
$$($(1)_stamps)/synth.sum: FORCE $$($(1)_settings) tools/synth.tcl
	$$(call flow_stamp,$$(call $(1)_setting,VERILOG_FILES) \
	  $$(foreach folder,$$(call $(1)_setting,VERILOG_INCLUDE_DIRS),$$(wildcard $$(folder)/*.vh)) \
	  $$(call $(1)_setting,ADDITIONAL_LIBS))

$$($(1)_results)/1_2_yosys.v: $$($(1)_stamps)/synth.sum
	mkdir -p $$($(1)_results) $$($(1)_logs) $$($(1)_reports)
	TMPDIR=/tmp $$($(1)_orfs) RUN_YOSYS_ARGS=$$(CURDIR)/tools/synth.tcl run-yosys > $$($(1)_logs)/1_2_yosys.log 2>&1 \
	  || { tail -20 $$($(1)_logs)/1_2_yosys.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $$($(1)_logs)/1_2_yosys.log

# floorplan, macro placement, taps and power grid
$$($(1)_stamps)/floorplan.sum: FORCE $$($(1)_results)/1_2_yosys.v $$($(1)_floorplan_hooks) $$($(1)_settings)
	$$(call flow_stamp,$$(call $(1)_setting,ADDITIONAL_LEFS))

$$($(1)_results)/2_floorplan.odb: $$($(1)_stamps)/floorplan.sum
	$$($(1)_orfs) do-1_synth do-floorplan

# global placement, then its DEF for sign-off and its netlist for eqcheck
$$($(1)_stamps)/place_gp.sum: FORCE $$($(1)_results)/2_floorplan.odb $$($(1)_global_place_hooks) $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/3_3_place_gp.odb: $$($(1)_stamps)/place_gp.sum
	$$($(1)_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_stamps)/place_gp_views.sum: FORCE $$($(1)_results)/3_3_place_gp.odb tools/write_views.tcl
	$$(call flow_stamp)

$$($(1)_results)/3_3_place_gp.def: $$($(1)_stamps)/place_gp_views.sum
	VIEW_STAGE=3_3_place_gp EQCHECK_REMOVE="$$($(1)_EQUIVALENCE_REMOVE)" \
	  $$($(1)_orfs) RUN_SCRIPT=$$(CURDIR)/tools/write_views.tcl RUN_LOG_NAME_STEM=3_3_views run

# resizing and detailed placement
$$($(1)_stamps)/place.sum: FORCE $$($(1)_results)/3_3_place_gp.odb $$($(1)_detail_place_hooks) $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/3_place.odb: $$($(1)_stamps)/place.sum
	$$($(1)_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_stamps)/place_views.sum: FORCE $$($(1)_results)/3_place.odb tools/write_views.tcl
	$$(call flow_stamp)

$$($(1)_results)/3_place.def: $$($(1)_stamps)/place_views.sum
	VIEW_STAGE=3_place EQCHECK_REMOVE="$$($(1)_EQUIVALENCE_REMOVE)" \
	  $$($(1)_orfs) RUN_SCRIPT=$$(CURDIR)/tools/write_views.tcl RUN_LOG_NAME_STEM=3_views run

# clock tree, with the design's own repair after it
$$($(1)_stamps)/cts.sum: FORCE $$($(1)_results)/3_place.odb $$($(1)_clock_tree_hooks) $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/4_cts.odb: $$($(1)_stamps)/cts.sum
	$$($(1)_orfs) do-4_1_cts do-4_cts

# global route, with repair on its wires
$$($(1)_stamps)/grt.sum: FORCE $$($(1)_results)/4_cts.odb $$($(1)_global_route_hooks) $$($(1)_settings)
	$$(call flow_stamp,$$(call $(1)_setting,FASTROUTE_TCL))

$$($(1)_results)/5_1_grt.odb: $$($(1)_stamps)/grt.sum
	$$($(1)_orfs) do-5_1_grt

# detailed route and antenna repair
$$($(1)_stamps)/route.sum: FORCE $$($(1)_results)/5_1_grt.odb $$($(1)_detail_route_hooks) $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/5_2_route.odb: $$($(1)_stamps)/route.sum
	$$($(1)_orfs) do-5_2_route

# fill, extraction and the final database, DEF, netlist and SPEF
$$($(1)_stamps)/finish.sum: FORCE $$($(1)_results)/5_2_route.odb $$($(1)_finish_hooks) $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/6_final.def: $$($(1)_stamps)/finish.sum
	$$($(1)_orfs) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$$($(1)_results)/6_final.odb: $$($(1)_results)/6_final.def ;

# GDS
$$($(1)_stamps)/gds.sum: FORCE $$($(1)_results)/6_final.def $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/6_final.gds: $$($(1)_stamps)/gds.sum
	$$($(1)_orfs) do-gds

# LEF and one Liberty view a corner of a hardened block, from the stage
# ABSTRACT_STAGE. Each corner has a session of its own, or the fast view
# takes the slow corner's clock-to-output.
$$($(1)_stamps)/abstract.sum: FORCE $$($(1)_results)/$$(ABSTRACT_STAGE).odb tools/write_abstract.tcl $$($(1)_settings)
	$$(call flow_stamp)

$$($(1)_results)/$(1).lef: $$($(1)_stamps)/abstract.sum
	$$(foreach corner,$$(ABSTRACT_CORNERS),ABSTRACT_LEF=$$(if $$(filter $$(corner),$$(firstword $$(ABSTRACT_CORNERS))),1,0) \
	  $$($(1)_orfs) CORNERS=$$(corner) ABSTRACT_STAGE=$$(ABSTRACT_STAGE) RUN_SCRIPT=$$(CURDIR)/tools/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$$(corner) run &&) true

# a script of the design's own on one stage's database, by the router:
# make NAME-run SCRIPT=flow/NAME/report.tcl STAGE=3_place
$(1)-run:
	VIEW_STAGE=$$(STAGE) $$($(1)_orfs) RUN_SCRIPT=$$(abspath $$(SCRIPT)) \
	  RUN_LOG_NAME_STEM=$$(basename $$(notdir $$(SCRIPT))) run

# eqcheck refuses links in its paths and inputs in its own folder, so it runs
# in the real folder with its inputs one level below. The ports that the
# layout adds or rewires (NAME_EQUIVALENCE_REMOVE) are taken off both sides, and
# the inputs in NAME_EQUIVALENCE_HOLD are held at their functional values.
$$($(1)_stamps)/eqcheck.sum: FORCE $$($(1)_results)/3_place.def tools/reference.tcl
	$$(call flow_stamp,$$($(1)_results)/3_place.eqcheck.v $$($(1)_results)/1_2_yosys.v)

$$($(1)_eqcheck)/eqcheck.log: $$($(1)_stamps)/eqcheck.sum
	rm -rf $$($(1)_eqcheck) && mkdir -p $$($(1)_eqcheck)/inputs
	cp $$($(1)_results)/3_place.eqcheck.v $$($(1)_eqcheck)/inputs/netlist.v
	cp -r $$($(1)_results)/1_2_stages $$($(1)_eqcheck)/inputs/stages
	EQCHECK_DIR=$$$$(realpath $$($(1)_eqcheck)) EQCHECK_REMOVE="$$($(1)_EQUIVALENCE_REMOVE)" \
	  EQCHECK_HOLD="$$($(1)_EQUIVALENCE_HOLD)" EQCHECK_WALL=$$(EQCHECK_WALL) \
	  $$($(1)_orfs) RUN_YOSYS_ARGS=$$(CURDIR)/tools/reference.tcl run-yosys > $$($(1)_eqcheck)/reference.log 2>&1 \
	  || { tail -20 $$($(1)_eqcheck)/reference.log; exit 1; }
	cd $$$$(realpath $$($(1)_eqcheck)) && $$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$$$?; tail -5 eqcheck.out; [ $$$$status = 0 ] && mv eqcheck.out eqcheck.log; exit $$$$status
endef

$(foreach design,$(FLOW_DESIGNS),$(eval $(call flow_design,$(design))))
