# Snipe-LTSSM implementation: synthesis by OpenROAD-flow-scripts, then our own stages

SHELL := bash
BUILD := build/flow
NUM_CORES := 4
# Detailed routing takes most of the run, so it gets more threads. Each stage
# repeats exactly at its own fixed count.
ROUTE_CORES := 8
export TMPDIR := /tmp
export BUILD_DIR := $(BUILD)
export FLOW_MODES := func shift capture
SDC := $(FLOW_MODES:%=constraints/%.sdc) constraints/common.sdc

OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
SIGNOFF := signoff run signoff/snipe_ltssm.toml

RTL := $(sort $(wildcard rtl/*.sv))

# The platform sets its own DONT_USE_CELLS, so only the command line can add
# DFFHQx4, which has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD) LOG_DIR=$(BUILD)/logs \
  REPORTS_DIR=$(BUILD)/reports OBJECTS_DIR=$(BUILD)/objects SDC_FILE=constraints/func.sdc \
  DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# Content stamps
# Each stage's stamp holds a hash of its own inputs and of the stamp before it.
# A stamp file is rewritten only when the hash changes, so a stage reruns when
# the content of an input changes, never for a newer date alone.
hash = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)

STAMP_synth := $(call hash,flow/config.mk $(RTL))-$(shell echo "$(SYNTH_DONT_USE) $(NUM_CORES)" | sha256sum | cut -c1-8)
STAMP_floorplan := $(STAMP_synth)-$(call hash,flow/floorplan.tcl flow/settings.tcl flow/timing.tcl)
STAMP_pdn := $(STAMP_floorplan)-$(call hash,flow/pdn.tcl)
STAMP_scan := $(STAMP_pdn)-$(call hash,flow/scan.tcl flow/scan_lib.tcl)
STAMP_global := $(STAMP_scan)-$(call hash,flow/global_place.tcl flow/check_constraints.* $(SDC))
STAMP_place := $(STAMP_global)-$(call hash,flow/place.tcl flow/report_place.tcl flow/image.py)
STAMP_cts := $(STAMP_place)-$(call hash,flow/cts.tcl flow/clock_lib.tcl flow/hold_shift.tcl flow/shift_lib.tcl)
STAMP_grt := $(STAMP_cts)-$(call hash,flow/global_route.tcl flow/global_route_shift.tcl)
STAMP_route := $(STAMP_grt)-$(call hash,flow/route.tcl flow/route_lib.tcl)-$(ROUTE_CORES)
STAMP_eco := $(STAMP_route)-$(call hash,flow/eco.tcl flow/eco_apply.tcl flow/extract.tcl)
STAMP_final := $(STAMP_eco)-$(call hash,flow/final.tcl flow/layout_image.py)

$(BUILD)/%.stamp: FORCE
	@mkdir -p $(BUILD)
	@echo '$(STAMP_$*)' | cmp -s - $@ || echo '$(STAMP_$*)' > $@

FORCE:

# A stage that fails leaves no database behind
.DELETE_ON_ERROR:

.PHONY: all synth floorplan pdn scan global-place place cts global-route route eco final gds views ir-estimate signoff release record \
  signoff-run own-checks clock-report clock-report-demo check-floorplan check-floorplan-demo ci clean FORCE
all: final

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	rm -f $(BUILD)/1_* $(BUILD)/clock_period.txt
	$(ORFS) synth
	cp $(BUILD)/1_2_yosys.v $@

# Own stages
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp | $(BUILD)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/2_floorplan.log; test $${PIPESTATUS[0]} -eq 0

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp | $(BUILD)/2_floorplan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/3_pdn.log; test $${PIPESTATUS[0]} -eq 0

scan: $(BUILD)/4_scan.odb
$(BUILD)/4_scan.odb: $(BUILD)/scan.stamp | $(BUILD)/3_pdn.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/4_scan.log; test $${PIPESTATUS[0]} -eq 0

global-place: $(BUILD)/5_1_global.odb
$(BUILD)/5_1_global.odb: $(BUILD)/global.stamp | $(BUILD)/4_scan.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/5_1_global.log; test $${PIPESTATUS[0]} -eq 0
	flow/check_constraints.sh $@

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.odb: $(BUILD)/place.stamp | $(BUILD)/5_1_global.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/5_place.log; test $${PIPESTATUS[0]} -eq 0
	for mode in $(FLOW_MODES); do \
	  REPORT_MODE=$$mode $(OPENROAD) flow/report_place.tcl > $(BUILD)/5_place_report_$$mode.log 2>&1 || exit 1; \
	done
	klayout -zz -rd boxes=$(BUILD)/5_place.boxes -rd png=$(BUILD)/5_place.png -r flow/image.py

cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(BUILD)/cts.stamp | $(BUILD)/5_place.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/6_cts.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/hold_shift.tcl 2>&1 | tee $(BUILD)/6_cts_shift.log; test $${PIPESTATUS[0]} -eq 0

# Global route stops on overflow, so detailed routing never starts on a congested design.
global-route: $(BUILD)/7_1_global_route.odb
$(BUILD)/7_1_global_route.odb: $(BUILD)/grt.stamp | $(BUILD)/6_cts.odb
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/7_1_global_route.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/global_route_shift.tcl 2>&1 | tee $(BUILD)/7_1_global_route_shift.log; test $${PIPESTATUS[0]} -eq 0

route: $(BUILD)/7_route.odb
$(BUILD)/7_route.odb: $(BUILD)/route.stamp | $(BUILD)/7_1_global_route.odb
	openroad -no_init -exit -threads $(ROUTE_CORES) flow/route.tcl 2>&1 | tee $(BUILD)/7_route.log; test $${PIPESTATUS[0]} -eq 0

# Setup ECO on the routed database from its extracted parasitics: threshold
# swaps between flavors of one footprint, so no cell moves and no wire changes.
eco: $(BUILD)/7_eco.odb
$(BUILD)/7_eco.odb: $(BUILD)/eco.stamp | $(BUILD)/7_route.odb
	rm -f $(BUILD)/7_eco_swaps.txt
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/7_eco.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(BUILD)/7_eco_apply.log; test $${PIPESTATUS[0]} -eq 0

# GDS by the flow's KLayout merge. The SRAMs have no layout, and placement
# repair takes some SLVT buffers, so that library joins the merge.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
GDS_MERGE := $(ORFS) ASAP7_USE_VT='LVT RVT SLVT' GDS_ALLOW_EMPTY='fake.*'

final: $(BUILD)/final.gds $(BUILD)/final_report.rpt
$(BUILD)/final_report.rpt: $(BUILD)/final.odb flow/report_final.tcl
	$(OPENROAD) flow/report_final.tcl > $(BUILD)/final_report.log 2>&1 || { tail -20 $(BUILD)/final_report.log; exit 1; }

$(BUILD)/final.odb: $(BUILD)/final.stamp | $(BUILD)/7_eco.odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0

gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb
	rm -f $(BUILD)/6_1_merged.gds
	$(GDS_MERGE) do-klayout_tech do-klayout do-gds-merged
	cp $(BUILD)/6_1_merged.gds $@
	klayout -zz -rd gds=$@ -rd lyp=$(ASAP7_DIR)/KLayout/asap7.lyp -rd png=$(BUILD)/final.png -r flow/layout_image.py

# Hand-off views (doc/integration.rst), from the final database: GDS, LEF
# abstract, netlist, parasitics, the constraints, and for each mode at SS and
# FF a timing model for setup and an early one for hold, both written in one
# session for each mode and corner.
VIEWS := build/views
# The SDC files stand alone, one for each mode and corner, with each port
# budget's latency written as a number (flow/handoff_sdc.tcl).
# The six model sessions run side by side, then the six SDC sessions, one
# thread each.
VIEW_OPENROAD := openroad -no_init -exit -threads 1
views: $(BUILD)/final.gds $(BUILD)/final.odb flow/views.tcl flow/views_lib.tcl flow/handoff_sdc.tcl
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $(VIEWS)/snipe_ltssm.gds
	VIEWS_DIR=$(VIEWS) VIEW_MODE=physical VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(VIEWS)/physical.log 2>&1 || { tail -20 $(VIEWS)/physical.log; exit 1; }
	for script in views handoff_sdc; do \
	  pids=""; \
	  for corner in slow fast; do for mode in $(FLOW_MODES); do \
	    VIEWS_DIR=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_OPENROAD) flow/$$script.tcl \
	      > $(VIEWS)/$${mode}_$${corner}_$$script.log 2>&1 & pids="$$pids $$!"; \
	  done; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  [ $$status -eq 0 ] || { grep -l 'ERROR' $(VIEWS)/*_$$script.log; exit 1; }; \
	done
	rm -f $(VIEWS)/*.slow.spef $(VIEWS)/*.fast.spef
	ls -l $(VIEWS)

# Hand-off SDC read with the hand-off netlist and SPEF, against the flow's own timing
check-handoff-sdc:
	VIEWS_DIR=$(VIEWS) OUT_DIR=build/checks/handoff_sdc scripts/check_handoff_sdc

# The check must fail on a hand-off SDC with the PIPE input budget 5 ps late.
check-handoff-sdc-demo:
	GOOD_SDC=$(VIEWS)/snipe_ltssm_func_SS.sdc BAD_SDC=build/checks/handoff_sdc_bad/snipe_ltssm_func_SS.sdc tclsh tests/cases/shift_budget.tcl
	CHECK_MODES=func CHECK_CORNERS=slow HANDOFF_SDC_DIR=build/checks/handoff_sdc_bad OUT_DIR=build/checks/handoff_sdc_demo \
	  scripts/check_handoff_sdc > build/checks/handoff_sdc_demo.log 2>&1; test $$? -ne 0
	grep 'pipe_in setup' build/checks/handoff_sdc_demo.log

# Timing models against the flat timing of the final database, one session
# for each mode and corner, two at a time
compare-models: $(BUILD)/final.odb
	scripts/compare_models.py --views $(VIEWS) --out build/checks/model_compare

# The comparison must fail on a func SS model with one setup arc removed, and
# on a func FF hold model with one hold arc 2 ps optimistic. Both read the
# flat results of the last make compare-models.
compare-models-demo:
	tests/cases/break_timing_model.py $(VIEWS) build/checks/model_compare_bad
	scripts/compare_models.py --views build/checks/model_compare_bad --flat build/checks/model_compare \
	  --out build/checks/model_compare_bad > build/checks/model_compare_bad.log 2>&1; test $$? -ne 0
	grep 'FAIL pipe_rx_data\[0\] setup rise from pclk rise: no model arc' build/checks/model_compare_bad.log
	tests/cases/break_timing_model.py $(VIEWS) build/checks/model_compare_optimistic --fault optimistic \
	  --model snipe_ltssm_func_FF_early.lib --arc hold_rising
	scripts/compare_models.py --views build/checks/model_compare_optimistic --flat build/checks/model_compare \
	  --out build/checks/model_compare_optimistic > build/checks/model_compare_optimistic.log 2>&1; test $$? -ne 0
	grep 'FAIL pipe_rx_data\[0\] hold rise from pclk rise: .* optimistic' build/checks/model_compare_optimistic.log

# Abstract of the hand-off views against the interface specification and the floorplan
check-abstract:
	scripts/check_abstract $(VIEWS)/snipe_ltssm.lef

# The abstract check must fail on a LEF with one PIPE pin moved north, one with an M7
# shape in a band and one with a line that it cannot read (tests/cases/break_abstract.tcl).
ABSTRACT_DEMO := build/checks/abstract_demo
check-abstract-demo:
	mkdir -p $(ABSTRACT_DEMO)
	for fault in pin_edge band unreadable; do \
	  tclsh tests/cases/break_abstract.tcl $(VIEWS)/snipe_ltssm.lef $(ABSTRACT_DEMO)/$$fault.lef $$fault || exit 1; \
	  scripts/check_abstract $(ABSTRACT_DEMO)/$$fault.lef > $(ABSTRACT_DEMO)/$$fault.log 2>&1 && exit 1; \
	  grep '^FAIL' $(ABSTRACT_DEMO)/$$fault.log || exit 1; \
	done

# Floorplan picture for the README, from the final database without routing
floorplan-image: $(BUILD)/floorplan.png
$(BUILD)/floorplan.png: $(BUILD)/final.odb flow/floorplan_image.tcl flow/floorplan_image.py flow/image.py
	IMAGE_DB=$< IMAGE_BOXES=$(BUILD)/floorplan.boxes $(OPENROAD) flow/floorplan_image.tcl \
	  > $(BUILD)/floorplan_image.log 2>&1 || { tail -20 $(BUILD)/floorplan_image.log; exit 1; }
	klayout -zz -rd boxes=$(BUILD)/floorplan.boxes -rd png=$@ -r flow/floorplan_image.py

# The picture's script must stop on a database without the M7 bands
# (tests/cases/remove_m7_bands.tcl); this target passes only if it does.
floorplan-image-demo: $(BUILD)/final.odb
	GOOD_DB=$< BAD_DB=$(BUILD)/no_bands.odb $(OPENROAD) tests/cases/remove_m7_bands.tcl
	IMAGE_DB=$(BUILD)/no_bands.odb IMAGE_BOXES=$(BUILD)/no_bands.boxes $(OPENROAD) flow/floorplan_image.tcl \
	  > $(BUILD)/no_bands.log 2>&1; test $$? -ne 0
	grep 'FLW-0090' $(BUILD)/no_bands.log

# Static IR estimate of the placed database, to compare grids before routing
ir-estimate: $(BUILD)/5_place.odb
	$(OPENROAD) flow/ir_estimate.tcl 2>&1 | grep -v 'STA-1111\|STA-1140' | tee $(BUILD)/ir_estimate.log; test $${PIPESTATUS[0]} -eq 0

# Sign-off
# The command's own run, then the project's checks. Every check runs, and the
# target fails at the end if any of them failed. A new script under scripts/
# joins by its name in OWN_SCRIPTS (run from the checkout, nonzero on failure).
OWN_SCRIPTS := reset_xcheck reset_views clock_pulses clock_report
OWN_CHECKS := $(OWN_SCRIPTS:%=script-%) floorplan-placed floorplan-routed scan-shift slvt-share
# `make release` is the same chain with the release bars (`signoff run
# --release`): nothing may be open, and the run's figures must lie within 2%
# of runs/signoff.csv. The command writes that record only in a run of its
# own (`make record`, `signoff run --record`) on the layout of record, and
# the file is committed before the release's run.
signoff release: $(BUILD)/final.gds
	$(MAKE) --no-print-directory signoff-run $(if $(filter release,$@),SIGNOFF_FLAGS=--release); status=$$?; \
	$(MAKE) --no-print-directory -k own-checks $(if $(filter release,$@),CLOCK_RELEASE=1) || status=1; exit $$status

SIGNOFF_FLAGS :=
CLOCK_RELEASE := 0
signoff-run:
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS)

# The run of record: writes this layout's figures to runs/signoff.csv
record: $(BUILD)/final.gds
	$(SIGNOFF) -j 8 --record --out build/signoff_record

own-checks: $(OWN_CHECKS:%=check-%)

# A static pattern: make applies no plain pattern rule to a phony target, and
# an earlier plain rule here let these three checks be skipped without a word.
.PHONY: $(OWN_CHECKS:%=check-%)
$(OWN_SCRIPTS:%=check-script-%): check-script-%:
	test -x scripts/$*
	CLOCK_RELEASE=$(CLOCK_RELEASE) CLOCK_DB=$(BUILD)/final.odb scripts/$*
check-scan-shift:
	scripts/scan_shift $(BUILD)/final.odb
check-slvt-share:
	scripts/slvt_share $(BUILD)/final.odb
check-floorplan-placed:
	RELEASE=$(CLOCK_RELEASE) PLACED_DB=$(BUILD)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl
check-floorplan-routed:
	RELEASE=$(CLOCK_RELEASE) PLACED_DB=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# The scan shift and SLVT checks must fail on a database with a chain whose
# scan enable is tied low, and on one with 40% of its cells swapped to SLVT.
own-checks-demo: $(PLACED_DB)
	mkdir -p build/checks/demo
	GOOD_DB=$(PLACED_DB) BAD_DB=build/checks/demo/scan_enable.odb FAULT=scan_enable $(OPENROAD) tests/cases/break_scan_chain.tcl
	OUT_DIR=build/checks/demo/scan_enable scripts/scan_shift build/checks/demo/scan_enable.odb > build/checks/demo/scan_enable.log 2>&1; test $$? -ne 0
	grep -q '^chain 20: .*FAIL' build/checks/demo/scan_enable.log
	GOOD_DB=$(PLACED_DB) BAD_DB=build/checks/demo/slvt.odb $(OPENROAD) tests/cases/swap_to_slvt.tcl
	OUT_DIR=build/checks/demo/slvt scripts/slvt_share build/checks/demo/slvt.odb > build/checks/demo/slvt.log 2>&1; test $$? -ne 0
	grep -q 'over the limit' build/checks/demo/slvt.log

# Clock report on the tree stage's database
clock-report: $(BUILD)/6_cts.odb
	CLOCK_DB=$< OUT_DIR=build/checks/clock_report_cts scripts/clock_report

# The clock report must fail on a database whose pclk tree root has an extra
# delay chain (tests/cases/slow_clock_root.tcl), and on one with a deskew
# SRAM's write clock taken off its gate (tests/cases/ungate_sram.tcl); this
# target passes only if it does.
clock-report-demo: $(BUILD)/6_cts.odb
	GOOD_DB=$< BAD_DB=$(BUILD)/bad_clock.odb $(OPENROAD) tests/cases/slow_clock_root.tcl
	CLOCK_DB=$(BUILD)/bad_clock.odb OUT_DIR=build/checks/clock_report_bad scripts/clock_report \
	  > $(BUILD)/bad_clock.log 2>&1; test $$? -ne 0
	grep 'mean outside' $(BUILD)/bad_clock.log
	GOOD_DB=$< BAD_DB=$(BUILD)/ungated_sram.odb $(OPENROAD) tests/cases/ungate_sram.tcl
	CLOCK_DB=$(BUILD)/ungated_sram.odb OUT_DIR=build/checks/clock_report_ungated scripts/clock_report \
	  > $(BUILD)/ungated_sram.log 2>&1; test $$? -ne 0
	grep 'deskew_lane.*5.*u_ram/wclk FAIL: expected its own gate' $(BUILD)/ungated_sram.log

# Checks
# PLACED_DB=$(BUILD)/5_1_global.odb holds the globally placed database to the same targets.
PLACED_DB ?= $(BUILD)/5_place.odb
export FLOORPLAN_DB := $(BUILD)/2_floorplan.odb
check-floorplan: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database whose lane 3 deskew SRAM was moved and
# turned (tests/cases/move_macro.tcl); this target passes only if it does.
check-floorplan-demo: $(PLACED_DB)
	GOOD_DB=$(PLACED_DB) BAD_DB=$(BUILD)/bad_macro.odb $(OPENROAD) tests/cases/move_macro.tcl
	PLACED_DB=$(BUILD)/bad_macro.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/bad_macro.log 2>&1; test $$? -ne 0
	grep '^FAIL deskew_lane_3' $(BUILD)/bad_macro.log

# CI stops after global placement, scan stitch and electrical repair, which is
# where the stage checks for constraints, macros and supplies run.
# Sign-off's RTL groups read no build output, so they run beside the flow:
# eight jobs for them, four threads for the flow, on a 15-core machine. Each
# side writes its own report folder and log; the target waits for both and
# fails if either failed.
CI_DIR := build/ci
ci:
	mkdir -p $(CI_DIR)
	$(SIGNOFF) -j 8 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rtl \
	  > $(CI_DIR)/rtl.log 2>&1 & rtl=$$!; \
	status=0; \
	{ scripts/reset_xcheck && scripts/reset_views && scripts/clock_pulses && $(MAKE) --no-print-directory global-place \
	  && $(SIGNOFF) -j 8 --early $(BUILD)/5_1_global.odb --out $(CI_DIR)/early \
	  && $(MAKE) --no-print-directory check-floorplan PLACED_DB=$(BUILD)/5_1_global.odb; } || status=1; \
	wait $$rtl || { echo "ci: sign-off RTL groups failed"; status=1; }; \
	cat $(CI_DIR)/rtl.log; \
	test $$status -eq 0

clean:
	rm -rf $(BUILD)

# The project's short RTL checks
reset-xcheck:
	scripts/reset_xcheck
reset-views:
	scripts/reset_views
clock-pulses:
	scripts/clock_pulses

# The reset view check must fail on a view whose ready follows the other
# reset port without the observer's clock (tests/cases/reset_view_unsynchronized.sv
# in place of rtl/snipe_reset_view.sv); this target passes only if it does.
RESET_VIEWS_DEMO := build/checks/reset_views_demo
reset-views-demo:
	rm -rf $(RESET_VIEWS_DEMO)
	mkdir -p $(RESET_VIEWS_DEMO)/rtl
	cp rtl/*.sv $(RESET_VIEWS_DEMO)/rtl/
	cp tests/cases/reset_view_unsynchronized.sv $(RESET_VIEWS_DEMO)/rtl/snipe_reset_view.sv
	RTL_DIR=$(RESET_VIEWS_DEMO)/rtl OUT_DIR=$(RESET_VIEWS_DEMO) scripts/reset_views \
	  > $(RESET_VIEWS_DEMO).log 2>&1; test $$? -ne 0
	grep '^FAIL R5a' $(RESET_VIEWS_DEMO).log
	grep '^FAIL R5b' $(RESET_VIEWS_DEMO).log
.PHONY: reset-xcheck reset-views reset-views-demo clock-pulses own-checks-demo check-abstract check-abstract-demo check-handoff-sdc check-handoff-sdc-demo compare-models compare-models-demo floorplan-image floorplan-image-demo
