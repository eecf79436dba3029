# Vertex engine implementation

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := vtx_engine
A_BUILD := build/$(DESIGN)

# Revision
# Revision A is built from the RTL. Revision B is a timing ECO on a copy of
# revision A's final database, built by the same rules with REVISION=b.
REVISION ?= a
ifeq ($(REVISION),b)
CONFIG := vtx_engine_b
BUILD ?= build/vtx_engine_b
export REVISION_SDC := constraints/vtx_engine_b.sdc
else ifeq ($(REVISION),a)
CONFIG := vtx_engine
BUILD ?= $(A_BUILD)
else
$(error REVISION is a or b, not $(REVISION))
endif
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS := 4
ROUTE_THREADS := 8

export BUILD_DIR := $(BUILD)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TOOL_VERSIONS := $(shell yosys -V 2>&1; openroad -version 2>&1)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json could not be read)
endif
FUNC_SDC := constraints/vtx_engine_func.sdc
SHIFT_SDC := constraints/vtx_engine_shift.sdc
FLOW_SDC := constraints/vtx_engine_flow.sdc
SETUP := flow/setup.tcl

# Synthesis in OpenROAD-flow-scripts
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# The platform's bar on weak cells stays except for the HB buffers, which hold
# repair needs, and DFFHQx4 goes because it has no scan twin.
SYNTH_WORK := $(BUILD)/synth
UNITS_WORK := $(BUILD)/synth_units
DONT_USE_CELLS := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=1 \
  RTL_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all synth floorplan place cts global_route route final gds gds-image layout-image feed-points \
  scan-shift scan-shift-bad reset-sim reset-sim-bad views own-checks signoff signoff-revision \
  slvt-share hold-area utilization clock-tree slvt-share-bad hold-area-bad \
  utilization-bad clock-tree-bad b-start b-start-ss b-start-tt b-start-ff compare-db compare-db-bad check-views check-views-bad reset-sim-netlist reset-sim-netlist-bad scan-capture scan-capture-bad ci-flow check-flow check-floorplan \
  check-floorplan-bad model-check b-rounds-check b-rounds-check-bad checkout-guard-check checkout-guard-check-bad handoff-sdc-check handoff-sdc-check-bad bench early image ci clean alt-a alt-b FORCE

all: place check-floorplan

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
ci-flow: check-flow

# Continuous integration
# The bench and mutants run beside synthesis and placement, which take the
# other half of the run's time, and each step prints its time.
ci:
	@mkdir -p $(LOGS)
	@date +"ci: model-check at %T"
	$(MAKE) --no-print-directory model-check b-rounds-check b-rounds-check-bad \
	  checkout-guard-check checkout-guard-check-bad handoff-sdc-check handoff-sdc-check-bad
	@date +"ci: bench and flow at %T"
	status=0; \
	$(MAKE) --no-print-directory bench > $(LOGS)/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow early check-floorplan || status=1; \
	date +"ci: flow done at %T"; \
	wait $$bench || { echo "ci: bench failed"; status=1; }; \
	date +"ci: bench done at %T"; \
	cat $(LOGS)/ci_bench.log; \
	exit $$status

# Stamp of a stage's inputs
# The stamp is rewritten only when the content of an input or a setting
# changes, so a stage reruns on new content and never on a newer date.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Run one OpenROAD stage script, with its log; a third argument goes before
# the command
define run_stage
@mkdir -p $(LOGS)
@echo "== $(1) at $$(date +%T)"
$(3) openroad -no_init -no_splash -threads $(or $(2),$(THREADS)) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

# A detailed route of the whole block takes about 32 GB, so the routes of
# all builds under build/ (both revisions and their second builds) take
# one lock and run one at a time.
ROUTE_LOCK := flock build/.route.lock

# Synthesis
# The flat netlist is the design. A second run keeps every module, only to
# count cells per unit.
$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk,$(DONT_USE_CELLS) $(TOOL_VERSIONS)))
$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== synth, flat and per unit"
	rm -rf $(SYNTH_WORK) $(UNITS_WORK)
	$(ORFS) WORK_HOME=$(abspath $(UNITS_WORK)) SYNTH_HIERARCHICAL=1 \
	  do-yosys-canonicalize do-yosys > $(LOGS)/synth_units.log 2>&1 & units=$$!; \
	$(ORFS) WORK_HOME=$(abspath $(SYNTH_WORK)) \
	  do-yosys-canonicalize do-yosys 2>&1 | tee $(LOGS)/synth.log; \
	echo "waiting for the per-unit synthesis"; \
	wait $$units || { tail -20 $(LOGS)/synth_units.log; exit 1; }
	cp $(SYNTH_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	python3 scripts/unit_cells.py $(UNITS_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.v \
	  $(SYNTH_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.v $(REPORTS)/1_synth_units.txt
	cp $(SYNTH_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.v $@

# Floorplan
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(SETUP) flow/floorplan.tcl $(FUNC_SDC),$(TOOL_VERSIONS)))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan)

$(eval $(call stamp,macros,$(BUILD)/2_1_floorplan.odb $(SETUP) flow/macros.tcl,$(TOOL_VERSIONS)))
$(BUILD)/2_2_macros.odb: $(STAMPS)/macros
	$(call run_stage,macros)

$(eval $(call stamp,pins,$(BUILD)/2_2_macros.odb $(SETUP) flow/pins.tcl,$(TOOL_VERSIONS)))
$(BUILD)/2_3_pins.odb: $(STAMPS)/pins
	$(call run_stage,pins)

$(eval $(call stamp,pdn,$(BUILD)/2_3_pins.odb $(SETUP) flow/pdn.tcl,$(TOOL_VERSIONS)))
$(BUILD)/2_floorplan.odb: $(STAMPS)/pdn
	$(call run_stage,pdn)

# Placement
$(eval $(call stamp,scan_swap,$(BUILD)/2_floorplan.odb $(SETUP) flow/scan_swap.tcl $(SHIFT_SDC),$(TOOL_VERSIONS)))
$(BUILD)/3_1_scan.odb: $(STAMPS)/scan_swap
	$(call run_stage,scan_swap)

$(eval $(call stamp,global_place,$(BUILD)/3_1_scan.odb $(SETUP) flow/global_place.tcl $(FUNC_SDC),$(TOOL_VERSIONS)))
$(BUILD)/3_2_place_global.odb: $(STAMPS)/global_place
	$(call run_stage,global_place)

$(eval $(call stamp,scan_stitch,$(BUILD)/3_2_place_global.odb $(SETUP) flow/scan_stitch.tcl $(FUNC_SDC) $(SHIFT_SDC),$(TOOL_VERSIONS)))
$(BUILD)/3_3_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run_stage,scan_stitch)

$(eval $(call stamp,place,$(BUILD)/3_3_scan_stitch.odb $(SETUP) flow/place.tcl $(FUNC_SDC),$(TOOL_VERSIONS)))
$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,place)

# Clock tree
REPORT := flow/report.tcl
$(eval $(call stamp,cts,$(BUILD)/3_place.odb $(SETUP) $(REPORT) flow/cts.tcl flow/clock_balance.tcl $(FUNC_SDC) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts)

# Routing
# Detailed routing takes eight threads, the other stages four.
$(eval $(call stamp,global_route,$(BUILD)/4_cts.odb $(SETUP) $(REPORT) flow/global_route.tcl $(FUNC_SDC) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(call run_stage,global_route)

$(eval $(call stamp,detailed_route,$(BUILD)/5_1_grt.odb $(SETUP) flow/detailed_route.tcl,$(TOOL_VERSIONS)))
$(BUILD)/5_2_route.odb: $(STAMPS)/detailed_route
	$(call run_stage,detailed_route,$(ROUTE_THREADS),$(ROUTE_LOCK))

# Repair on the extracted routes
# Extraction runs in a session of its own, because it drops the router's
# patches from the database it works on.
# The route repair trims the clock branches and swaps thresholds for setup
# and slew, then the hold swaps, which stop on anything still missed.
ifeq ($(REVISION),a)
$(eval $(call stamp,route_eco,$(BUILD)/5_2_route.odb $(SETUP) $(REPORT) flow/route_extract.tcl flow/route_eco.tcl flow/eco.tcl flow/clock_balance.tcl eco/hold_swaps.tcl $(FUNC_SDC) $(FLOW_SDC),$(TOOL_VERSIONS)))
$(BUILD)/5_3_eco.odb: export ROUTE_INPUT := 5_2_route
$(BUILD)/5_3_eco.odb: export ROUTE_OUTPUT := 5_3_swap
$(BUILD)/5_3_eco.odb: export HOLD_INPUT := 5_3_swap
$(BUILD)/5_3_eco.odb: export HOLD_SPEF := 5_2_route
$(BUILD)/5_3_eco.odb: export HOLD_OUTPUT := 5_3_eco
$(BUILD)/5_3_eco.odb: export HOLD_FINAL := 1
$(BUILD)/5_3_eco.odb: $(STAMPS)/route_eco
	$(call run_stage,route_extract)
	$(call run_stage,route_eco)
	@echo "== hold swaps at $$(date +%T)"
	$(OPENROAD) eco/hold_swaps.tcl 2>&1 | tee $(LOGS)/hold_swaps.log
else

# Start revision B from a copy of revision A's final database
$(eval $(call stamp,start,$(A_BUILD)/6_final.odb $(A_BUILD)/6_final.spef,))
$(BUILD)/0_start.odb: $(STAMPS)/start
	cp $(A_BUILD)/6_final.spef $(BUILD)/0_start.spef
	cp $(A_BUILD)/6_final.odb $@

# Revision B's timing ECO, to its incremental global route
$(eval $(call stamp,route_eco,$(BUILD)/0_start.odb $(SETUP) $(REPORT) eco/vtx_engine_b.tcl flow/eco.tcl $(FUNC_SDC) $(FLOW_SDC) $(REVISION_SDC),$(TOOL_VERSIONS)))
$(BUILD)/5_2_eco.odb: $(STAMPS)/route_eco
	@mkdir -p $(LOGS)
	@echo "== revision B ECO at $$(date +%T)"
	openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/vtx_engine_b.tcl 2>&1 | tee $(LOGS)/eco.log

# Revision B's incremental detailed route
$(eval $(call stamp,b_route,$(BUILD)/5_2_eco.odb $(SETUP) eco/vtx_engine_b_route.tcl eco/b_route.sh,$(TOOL_VERSIONS)))
$(BUILD)/5_3_eco.odb: $(STAMPS)/b_route
	@mkdir -p $(LOGS)
	@echo "== revision B detailed route at $$(date +%T)"
	$(ROUTE_LOCK) eco/b_route.sh $(ROUTE_THREADS) 2>&1 | tee $(LOGS)/eco_route.log

# Revision B's repair on its extracted routes
# Revision A's route repair, by threshold swaps only, with B's constraints
# and transition limit, and with registers and clock gates kept; then hold
# repair by threshold swaps on the same wires.
$(eval $(call stamp,b_repair,$(BUILD)/5_3_eco.odb $(SETUP) $(REPORT) flow/route_extract.tcl flow/route_eco.tcl flow/eco.tcl flow/clock_balance.tcl eco/hold_swaps.tcl $(FUNC_SDC) $(FLOW_SDC) $(REVISION_SDC),$(TOOL_VERSIONS)))
$(BUILD)/5_4_repair.odb: export ROUTE_INPUT := 5_3_eco
$(BUILD)/5_4_repair.odb: export ROUTE_OUTPUT := 5_4_swap
$(BUILD)/5_4_repair.odb: export ECO_SLEW_LIMIT := 100
$(BUILD)/5_4_repair.odb: export ECO_KEEP_REGISTERS := 1
$(BUILD)/5_4_repair.odb: export HOLD_INPUT := 5_4_swap
$(BUILD)/5_4_repair.odb: export HOLD_SPEF := 5_3_eco
$(BUILD)/5_4_repair.odb: export HOLD_OUTPUT := 5_4_repair
$(BUILD)/5_4_repair.odb: $(STAMPS)/b_repair
	$(call run_stage,route_extract)
	$(call run_stage,route_eco)
	@echo "== hold swaps at $$(date +%T)"
	# Not the last repair, so round 2 mends what it leaves: the last repair's
	# HOLD_FINAL reaches this stage as a prerequisite's and is taken off.
	env -u HOLD_FINAL $(OPENROAD) eco/hold_swaps.tcl 2>&1 | tee $(LOGS)/hold_swaps.log

# Revision B's later ECO rounds
# Each round k from 2 on runs on the last repaired database: its own
# extraction, the round ECO (eco/vtx_engine_b_round2.tcl) to its
# incremental global route, the detailed route by the first round's route
# stage, and the repair as b_repair. Settings go on each command line, so
# that none reaches a prerequisite's recipe. The round ECO writes its
# reports under round 2's names: a later round's are filed under its own,
# and round 2's are put back. The last round's hold swaps run with
# HOLD_FINAL set, so that it stops with the endpoints named when it ends
# short. eco/b_rounds.sh decides whether a round runs at all.
B_ROUNDS ?= 3
define b_round
$(eval $(call stamp,b_extract$(1),$(BUILD)/$(2).odb $(SETUP) flow/route_extract.tcl,$(TOOL_VERSIONS)))
$(BUILD)/$(2).spef: $(STAMPS)/b_extract$(1)
	@mkdir -p $(LOGS)
	@echo "== extraction of $(2) at $$$$(date +%T)"
	ROUTE_INPUT=$(2) $(OPENROAD) flow/route_extract.tcl 2>&1 | tee $(LOGS)/round$(1)_extract.log

$(eval $(call stamp,b_round$(1),$(BUILD)/$(2).odb $(BUILD)/$(2).spef $(SETUP) $(REPORT) eco/vtx_engine_b_round2.tcl flow/eco.tcl $(FUNC_SDC) $(FLOW_SDC) $(REVISION_SDC),$(TOOL_VERSIONS)))
$(BUILD)/5_5_round$(1).odb: $(STAMPS)/b_round$(1)
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== revision B ECO round $(1) at $$$$(date +%T)"
	$(if $(filter-out 2,$(1)),rm -rf $(REPORTS)/round2_kept; mkdir $(REPORTS)/round2_kept; \
	  find $(REPORTS) -maxdepth 1 -name 'b_5_round2_*' -exec mv -t $(REPORTS)/round2_kept {} +)
	ROUND2_INPUT=$(2) ROUND2_OUTPUT=5_5_round$(1) \
	  openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit eco/vtx_engine_b_round2.tcl 2>&1 | tee $(LOGS)/round$(1).log
	$(if $(filter-out 2,$(1)),for f in $(REPORTS)/b_5_round2_*; do mv $$$$f $$$${f/b_5_round2_/b_5_round$(1)_}; done; \
	  mv $(REPORTS)/round2_kept/* $(REPORTS)/; rmdir $(REPORTS)/round2_kept)

$(eval $(call stamp,b_route$(1),$(BUILD)/5_5_round$(1).odb $(SETUP) eco/vtx_engine_b_route.tcl eco/b_route.sh,$(TOOL_VERSIONS)))
$(BUILD)/5_6_route$(1).odb: $(STAMPS)/b_route$(1)
	@mkdir -p $(LOGS)
	@echo "== revision B round $(1) detailed route at $$$$(date +%T)"
	ROUTE_STAGE_INPUT=5_5_round$(1) ROUTE_STAGE_OUTPUT=5_6_route$(1) ROUTE_STAGE_REPORT=b_5_round$(1) \
	  $(ROUTE_LOCK) eco/b_route.sh $(ROUTE_THREADS) 2>&1 | tee $(LOGS)/round$(1)_route.log

$(eval $(call stamp,b_repair$(1),$(BUILD)/5_6_route$(1).odb $(SETUP) $(REPORT) flow/route_extract.tcl flow/route_eco.tcl flow/eco.tcl flow/clock_balance.tcl eco/hold_swaps.tcl $(FUNC_SDC) $(FLOW_SDC) $(REVISION_SDC),$(TOOL_VERSIONS)))
$(BUILD)/5_7_repair$(1).odb: $(STAMPS)/b_repair$(1)
	@mkdir -p $(LOGS)
	@echo "== revision B round $(1) repair at $$$$(date +%T)"
	ROUTE_INPUT=5_6_route$(1) $(OPENROAD) flow/route_extract.tcl 2>&1 | tee $(LOGS)/round$(1)_repair_extract.log
	ROUTE_INPUT=5_6_route$(1) ROUTE_OUTPUT=5_7_swap$(1) ECO_SLEW_LIMIT=100 ECO_KEEP_REGISTERS=1 \
	  $(OPENROAD) flow/route_eco.tcl 2>&1 | tee $(LOGS)/round$(1)_repair.log
	env -u HOLD_FINAL HOLD_INPUT=5_7_swap$(1) HOLD_SPEF=5_6_route$(1) HOLD_OUTPUT=5_7_repair$(1) \
	  $(if $(filter $(B_ROUNDS),$(1)),HOLD_FINAL=1) \
	  $(OPENROAD) eco/hold_swaps.tcl 2>&1 | tee $(LOGS)/round$(1)_hold_swaps.log

$(call b_status,5_7_repair$(1),5_6_route$(1))
endef

# What a repaired database still misses, on the wires of its last route
define b_status
$(eval $(call stamp,$(1)_status,$(BUILD)/$(1).odb $(BUILD)/$(2).spef $(SETUP) eco/b_round_status.tcl flow/eco.tcl $(FUNC_SDC) $(FLOW_SDC) $(REVISION_SDC),$(TOOL_VERSIONS)))
$(BUILD)/$(1).status: $(STAMPS)/$(1)_status
	@mkdir -p $(LOGS)
	@echo "== status of $(1) at $$$$(date +%T)"
	STATUS_INPUT=$(1) STATUS_SPEF=$(2) $(OPENROAD) eco/b_round_status.tcl 2>&1 | tee $(LOGS)/$(1)_status.log
	test -s $$@
endef

$(eval $(call b_status,5_4_repair,5_3_eco))
$(foreach k,$(shell seq 2 $(B_ROUNDS)),$(eval $(call b_round,$(k),$(if $(filter 2,$(k)),5_4_repair,5_7_repair$(shell expr $(k) - 1)))))

# The rounds, until one is met or gains nothing
$(BUILD)/5_8_closed.odb: $(BUILD)/5_4_repair.odb FORCE
	B_ROUNDS_MAKE="$(MAKE) --no-print-directory" eco/b_rounds.sh $(BUILD) $(B_ROUNDS)
endif

# Row fill, on the last repaired database
ifeq ($(REVISION),b)
FILL_INPUT := 5_8_closed
else
FILL_INPUT := 5_3_eco
endif
$(eval $(call stamp,fill,$(BUILD)/$(FILL_INPUT).odb $(SETUP) flow/fill.tcl,$(TOOL_VERSIONS)))
$(BUILD)/5_route.odb: export FILL_INPUT := $(FILL_INPUT)
$(BUILD)/5_route.odb: $(STAMPS)/fill
	$(call run_stage,fill)

# Final database, netlist, parasitics and reports
$(eval $(call stamp,final,$(BUILD)/5_route.odb $(SETUP) $(REPORT) flow/final.tcl $(FUNC_SDC) $(FLOW_SDC) $(REVISION_SDC),$(TOOL_VERSIONS)))
$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,final)

# Stream out
# The memories have no layout in the kit, so their cells stay empty.
GDS_WORK := $(BUILD)/gds
GDS_RESULTS := $(GDS_WORK)/results/asap7/$(DESIGN)/base
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@echo "== gds"
	rm -rf $(GDS_WORK)
	mkdir -p $(GDS_RESULTS) $(GDS_WORK)/logs/asap7/$(DESIGN)/base
	cp $(BUILD)/6_final.def $(GDS_RESULTS)/6_final.def
	$(ORFS) WORK_HOME=$(abspath $(GDS_WORK)) GDS_ALLOW_EMPTY='fake.*' \
	  do-klayout_tech do-klayout do-gds-merged 2>&1 | tee $(LOGS)/gds.log
	cp $(GDS_RESULTS)/6_1_merged.gds $@

# Feed points of the drop analysis, from the floorplan's grid
feed-points: $(BUILD)/2_floorplan.odb
	FEED_DB=$< FEED_TOML=signoff/$(DESIGN).sources.toml $(OPENROAD) scripts/feed_points.tcl

# Picture of the final layout
$(REPORTS)/6_final.png: $(BUILD)/6_final.gds flow/gds_image.py
	@echo "== gds image"
	klayout -b -rd gds_file=$(BUILD)/6_final.gds -rd layer_properties=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png_file=$@ -r flow/gds_image.py 2>&1 | tee $(LOGS)/gds_image.log
	test -s $@

gds-image: $(REPORTS)/6_final.png

# Picture of the final layout, with the units, memories and clock wires
$(REPORTS)/6_final_layout.png: $(BUILD)/6_final.odb flow/layout_image.tcl flow/layout_image.py
	@echo "== layout image"
	@mkdir -p $(@D) $(LOGS)
	LAYOUT_DB=$(BUILD)/6_final.odb LAYOUT_SHAPES=$(basename $@).txt $(OPENROAD) flow/layout_image.tcl 2>&1 | tee $(LOGS)/layout_image.log
	klayout -b -rd shapes_file=$(basename $@).txt -rd revision=$(shell echo $(REVISION) | tr a-z A-Z) -rd png_file=$@ \
	  -r flow/layout_image.py 2>&1 | tee -a $(LOGS)/layout_image.log
	test -s $@

layout-image: $(REPORTS)/6_final_layout.png

cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Picture of the placed design
$(REPORTS)/3_place.png: $(BUILD)/3_place.odb flow/image.tcl flow/image.py
	@echo "== image"
	$(OPENROAD) flow/image.tcl 2>&1 | tee $(LOGS)/image.log
	klayout -b -rd boxes_file=$(REPORTS)/3_place_boxes.txt -rd png_file=$@ -r flow/image.py 2>&1 | tee -a $(LOGS)/image.log
	test -s $@

image: $(REPORTS)/3_place.png

# Reference model against the bench cases
model-check:
	@echo "== model-check"
	python3 model/gen_cases.py --check

# Revision B's round driver on written statuses, and on a driver that
# ignores them, which must fail
b-rounds-check:
	@echo "== b-rounds-check"
	tests/b_rounds_test.sh

b-rounds-check-bad:
	@echo "== b-rounds-check on a driver that ignores the statuses"
	if B_ROUNDS_DRIVER=tests/cases/b_rounds/bad_driver.sh tests/b_rounds_test.sh; then \
	  echo "FAIL  the check passed a driver that ignores the statuses"; exit 1; \
	else echo "pass  the check failed on a driver that ignores the statuses"; fi

# The hand-off SDC transform without a design, and a transform that copies
# the constraints unchanged, which must fail
handoff-sdc-check:
	@echo "== handoff-sdc-check"
	tclsh tests/handoff_sdc_test.tcl

handoff-sdc-check-bad:
	@echo "== handoff-sdc-check on a transform that copies the constraints unchanged"
	if HANDOFF_SDC_LIB=tests/cases/handoff_sdc/copy_transform.tcl tclsh tests/handoff_sdc_test.tcl; then \
	  echo "FAIL  the check passed a transform that copies the constraints unchanged"; exit 1; \
	else echo "pass  the check failed on a transform that copies the constraints unchanged"; fi

# The release run's checkout guard in a scratch repository, and a guard
# that ignores the checkout, which must fail
checkout-guard-check:
	@echo "== checkout-guard-check"
	tests/checkout_guard_test.sh

checkout-guard-check-bad:
	@echo "== checkout-guard-check on a guard that ignores the checkout"
	if CHECKOUT_GUARD=tests/cases/checkout_guard/bad_guard.sh tests/checkout_guard_test.sh; then \
	  echo "FAIL  the check passed a guard that ignores the checkout"; exit 1; \
	else echo "pass  the check failed on a guard that ignores the checkout"; fi

# Bench and mutants on the RTL
bench:
	@echo "== bench"
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Constraints, macros and supplies after scan stitching
check-flow: $(BUILD)/3_3_scan_stitch.odb
	@echo "== check-flow"
	$(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow.log

# Early sign-off on the placed database
early: $(BUILD)/3_place.odb
	@echo "== early"
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_place.odb --out build/signoff_early

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	@echo "== check-floorplan"
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check on a copy with one memory turned, which must fail
check-floorplan-bad: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	@echo "== check-floorplan on a turned memory"
	$(OPENROAD) scripts/turn_memory.tcl 2>&1 | tee $(LOGS)/turn_memory.log
	if CHECK_PLACED_DB=$(BUILD)/bad/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    2>&1 | tee $(LOGS)/check_floorplan_bad.log; then \
	  echo "check-floorplan passed a turned memory"; exit 1; \
	fi
	grep -q "^FAIL .* stands in R180" $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan failed on the turned memory, as it must"

# Hand-off views, one session a corner
# The files take the configuration's name, vtx_engine or vtx_engine_b.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
# Each mode's constraints, written to stand alone (flow/views_sdc.tcl)
# Like the stages, each view is written again when the content of an input
# changes, and never on a newer date alone.
$(foreach mode,func shift,$(eval $(call stamp,views_$(mode)_sdc,$(BUILD)/6_final.odb $(SETUP) flow/views_common.tcl flow/views_sdc.tcl flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(REVISION_SDC),$(TOOL_VERSIONS))))
$(VIEWS)/$(CONFIG)_%.sdc: $(STAMPS)/views_%_sdc
	@mkdir -p $(LOGS)
	@echo "== $* constraints"
	VIEW_MODE=$* VIEWS_DIR=$(VIEWS) VIEWS_NAME=$(CONFIG) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$*_sdc.log

# The other views, one corner a session
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,views_$(corner),$(BUILD)/6_final.odb $(SETUP) flow/views_common.tcl flow/views.tcl $(VIEWS)/$(CONFIG)_func.sdc,$(TOOL_VERSIONS))))
$(VIEWS)/$(CONFIG)_%.lib: $(STAMPS)/views_%
	@mkdir -p $(LOGS)
	@echo "== views at $*"
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) VIEWS_NAME=$(CONFIG) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(CONFIG)_$(corner).lib) $(VIEWS)/$(CONFIG)_shift.sdc $(BUILD)/6_final.gds
	test -s $(VIEWS)/$(CONFIG).v
	test -s $(VIEWS)/$(CONFIG).lef
	test -s $(VIEWS)/$(CONFIG)_ss.spef
	cp $(BUILD)/6_final.gds $(VIEWS)/$(CONFIG).gds

# Read the views back as an integrator would
check-views: views
	@mkdir -p $(LOGS)
	@echo "== check-views"
	VIEWS_DIR=$(VIEWS) VIEWS_NAME=$(CONFIG) CHECK_VIEWS_WORK=$(BUILD)/check_views \
	  $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(LOGS)/check_views.log

# The same check on a copy without one LEF pin, with one Liberty arc scaled
# and with scan_en left free in the functional constraints, which must fail
check-views-bad: views
	@mkdir -p $(LOGS)
	@echo "== check-views on a copy with planted faults"
	if CHECK_VIEWS_BAD=1 VIEW_CORNERS=ss VIEWS_DIR=$(VIEWS) VIEWS_NAME=$(CONFIG) CHECK_VIEWS_WORK=$(BUILD)/check_views_bad \
	    $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(LOGS)/check_views_bad.log; then \
	  echo "check-views passed a copy with planted faults"; exit 1; \
	fi
	grep -q "^FAIL $(CONFIG).lef: port vtx_tlast of the netlist has no pin" $(LOGS)/check_views_bad.log
	grep -q "^FAIL ss: clock to output vtx_tvalid against core_clk" $(LOGS)/check_views_bad.log
	grep -q "^FAIL ss func: $(CONFIG)_func.sdc leaves scan_en at X, not held at 0" $(LOGS)/check_views_bad.log
	@echo "check-views failed on the planted faults, as it must"

# Layout targets that sign-off does not measure
slvt-share hold-area utilization: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== $@"
	$(OPENROAD) scripts/$(subst -,_,$@).tcl 2>&1 | tee $(LOGS)/$@.log

# Skew and insertion delay, then the arrival by branch and the skew on the
# worst setup paths, on the same extraction
clock-tree: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== clock-tree at ss and ff"
	for corner in ss ff; do \
	  CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_tree.tcl 2>&1 | tee $(LOGS)/clock_tree_$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$(BUILD)/clock_tree_$$corner.spef $(OPENROAD) scripts/clock_branches.tcl \
	    2>&1 | tee $(LOGS)/clock_branches_$$corner.log; \
	done

# The same checks on planted faults, which must fail
slvt-share-bad: FAULT_LINE := ^FAIL  SLVT share
hold-area-bad: FAULT_LINE := ^FAIL  hold cells
utilization-bad: FAULT_LINE := ^FAIL  the database has no standard cells
slvt-share-bad hold-area-bad utilization-bad: %-bad: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== $* on a planted fault"
	if CHECK_FAULT=1 $(OPENROAD) scripts/$(subst -,_,$*).tcl 2>&1 | tee $(LOGS)/$*_bad.log; then \
	  echo "$* passed a planted fault"; exit 1; \
	fi
	grep -q "$(FAULT_LINE)" $(LOGS)/$*_bad.log
	@echo "$* failed on the planted fault, as it must"

# Revision B has no placed database of its own, so both use revision A's.
clock-tree-bad: $(A_BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@echo "== clock-tree on the placed database"
	if CHECK_DB=$(A_BUILD)/3_place.odb CLOCK_CORNER=ss $(OPENROAD) scripts/clock_tree.tcl \
	    2>&1 | tee $(LOGS)/clock_tree_bad.log; then \
	  echo "clock-tree passed a database without a clock tree"; exit 1; \
	fi
	grep -q "^FAIL .* its tree is missing" $(LOGS)/clock_tree_bad.log
	if CHECK_DB=$(A_BUILD)/3_place.odb CLOCK_CORNER=ss $(OPENROAD) scripts/clock_branches.tcl \
	    2>&1 | tee $(LOGS)/clock_branches_bad.log; then \
	  echo "clock-branches passed a database without a clock tree"; exit 1; \
	fi
	grep -q "^FAIL .* so the tree is missing" $(LOGS)/clock_branches_bad.log
	@echo "clock-tree failed on the placed database, as it must"

# Revision B's starting point on revision A's final database
# Each corner runs the functional mode, and the slow and fast corners also
# scan shift, one session each. The estimate then sums the five sessions.
B_START_DB ?= $(A_BUILD)/6_final.odb
B_START_SPEF ?= $(A_BUILD)/6_final.spef
B_START_DIR := $(A_BUILD)/b_start
B_START_MODES_ss := func shift
B_START_MODES_tt := func
B_START_MODES_ff := func shift
B_START_RUN := B_START_DB=$(B_START_DB) B_START_SPEF=$(B_START_SPEF) B_START_DIR=$(B_START_DIR) \
  $(OPENROAD) scripts/b_start.tcl

b-start-ss b-start-tt b-start-ff: b-start-%: $(B_START_DB) $(B_START_SPEF)
	@mkdir -p $(LOGS)
	for mode in $(B_START_MODES_$*); do \
	  echo "== b-start at $* in $$mode mode"; \
	  B_CORNER=$* B_MODE=$$mode $(B_START_RUN) 2>&1 | tee $(LOGS)/b_start_$*_$$mode.log; \
	done

b-start: b-start-ss b-start-tt b-start-ff
	@echo "== b-start estimate"
	B_CORNER=estimate $(B_START_RUN) 2>&1 | tee $(LOGS)/b_start.log

# Revision B's cells against revision A's
COMPARE_A_DB ?= $(A_BUILD)/6_final.odb
COMPARE_B_DB ?= build/vtx_engine_b/6_final.odb
compare-db: $(COMPARE_A_DB) $(COMPARE_B_DB)
	@mkdir -p $(LOGS)
	@echo "== compare-db"
	COMPARE_A_DB=$(COMPARE_A_DB) COMPARE_B_DB=$(COMPARE_B_DB) $(OPENROAD) scripts/compare_db.tcl 2>&1 | tee $(LOGS)/compare_db.log

# The same comparison with one flop moved by a site, which must fail
compare-db-bad: $(COMPARE_A_DB)
	@mkdir -p $(LOGS)
	@echo "== compare-db on a moved flop"
	COMPARE_A_DB=$(COMPARE_A_DB) COMPARE_WRITE_BAD=$(BUILD)/bad/compare_db.odb $(OPENROAD) scripts/compare_db.tcl \
	  2>&1 | tee $(LOGS)/compare_db_write_bad.log
	if COMPARE_A_DB=$(COMPARE_A_DB) COMPARE_B_DB=$(BUILD)/bad/compare_db.odb $(OPENROAD) scripts/compare_db.tcl \
	    2>&1 | tee $(LOGS)/compare_db_bad.log; then \
	  echo "compare-db passed a moved flop"; exit 1; \
	fi
	grep -q "^FAIL  flop .* moved from" $(LOGS)/compare_db_bad.log
	@echo "compare-db failed on the moved flop, as it must"

# Four-state reset simulation of a final netlist
RESET_SIM_DB ?= $(BUILD)/6_final.odb
reset-sim-netlist: $(RESET_SIM_DB)
	@mkdir -p $(LOGS)
	@echo "== reset-sim-netlist on $(RESET_SIM_DB)"
	python3 scripts/reset_sim.py --db $(RESET_SIM_DB) --work $(BUILD)/reset_sim_netlist 2>&1 | tee $(LOGS)/reset_sim_netlist.log

# The same simulation with the core reset synchronizer's output tied, which must fail
reset-sim-netlist-bad: $(RESET_SIM_DB)
	@mkdir -p $(LOGS)
	@echo "== reset-sim-netlist on a tied reset synchronizer"
	if python3 scripts/reset_sim.py --db $(RESET_SIM_DB) --bad --work $(BUILD)/reset_sim_netlist_bad \
	    2>&1 | tee $(LOGS)/reset_sim_netlist_bad.log; then \
	  echo "reset-sim-netlist passed a tied reset synchronizer"; exit 1; \
	fi
	grep -q "^FAIL  vtx_tvalid" $(LOGS)/reset_sim_netlist_bad.log
	@echo "reset-sim-netlist failed on the tied reset synchronizer, as it must"

# Scan capture with the clocks pulsed apart and together on a routed database
CAPTURE_DB ?= $(BUILD)/6_final.odb
CAPTURE_WORK ?= $(BUILD)/scan_capture
CAPTURE_SPEF ?=
scan-capture: $(CAPTURE_DB)
	@mkdir -p $(LOGS)
	@echo "== scan-capture on $(CAPTURE_DB)"
	python3 scripts/scan_capture.py $(CAPTURE_DB) $(if $(CAPTURE_SPEF),--spef $(CAPTURE_SPEF)) \
	  --work $(CAPTURE_WORK) 2>&1 | tee $(LOGS)/scan_capture.log

# The same check with the scan enables of chain 3 tied high, which must fail
scan-capture-bad: $(CAPTURE_DB)
	@mkdir -p $(LOGS)
	@echo "== scan-capture with chain 3's scan enables tied high"
	if python3 scripts/scan_capture.py $(CAPTURE_DB) $(if $(CAPTURE_SPEF),--spef $(CAPTURE_SPEF)) --bad \
	    --work $(CAPTURE_WORK)_bad 2>&1 | tee $(LOGS)/scan_capture_bad.log; then \
	  echo "scan-capture passed a broken capture path"; exit 1; \
	fi
	grep -q "^FAIL shifted capture, clk alone: .* on chain 3$$" $(LOGS)/scan_capture_bad.log
	@echo "scan-capture failed on the broken capture path, as it must"

# Own checks on the final database, and each one on its bad input
OWN_CHECKS := scan-shift scan-capture reset-sim reset-sim-netlist slvt-share hold-area utilization \
  clock-tree check-views
ifeq ($(REVISION),b)
OWN_CHECKS += compare-db
endif
own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check-bad || { echo "own check $$check-bad: did not fail as it must"; status=1; }; \
	done; \
	exit $$status

# Every level from the netlist to the GDS, then sign-off and the own checks
# The run's figures go to runs/signoff.csv. It takes hours, so CI leaves it out.
signoff-revision: $(BUILD)/6_final.gds views
	status=0; \
	signoff run signoff/$(CONFIG).toml -j 8 --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Both revisions, their sign-off runs and own checks, two jobs at a time
# (flow/release.sh gives the order)
signoff:
	flow/release.sh

# A second build of revision A, and revision B's ECO on it
# Revision A is built again from the same inputs in a folder of its own,
# with its detailed route at another thread count, which gives another
# legal route; every stage before it is the same. Revision B's ECO then
# runs on that database at the pinned thread count. Each is signed off
# with the same configuration, pointed at its folders, and its figures are
# not recorded.
ALT_A_BUILD := build/vtx_engine_alt
ALT_B_BUILD := build/vtx_engine_b_alt
ALT_ROUTE_THREADS ?= 12
alt-a:
	$(MAKE) --no-print-directory REVISION=a BUILD=$(ALT_A_BUILD) ROUTE_THREADS=$(ALT_ROUTE_THREADS) \
	  $(ALT_A_BUILD)/6_final.gds views
	signoff run signoff/vtx_engine.toml -j 8 -D a_build=$(ALT_A_BUILD) --out build/signoff/vtx_engine_alt

alt-b:
	$(MAKE) --no-print-directory REVISION=b A_BUILD=$(ALT_A_BUILD) BUILD=$(ALT_B_BUILD) \
	  $(ALT_B_BUILD)/6_final.gds views
	signoff run signoff/vtx_engine_b.toml -j 8 -D a_build=$(ALT_A_BUILD) -D b_build=$(ALT_B_BUILD) \
	  --out build/signoff/vtx_engine_b_alt

# Scan shift through every chain on the final netlist
scan-shift: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== scan-shift"
	python3 scripts/scan_shift.py $(BUILD)/6_final.odb --work $(BUILD)/scan_shift 2>&1 | tee $(LOGS)/scan_shift.log

# The same simulation with one chain broken, which must fail
scan-shift-bad: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS)
	@echo "== scan-shift on a broken chain"
	if python3 scripts/scan_shift.py $(BUILD)/6_final.odb --bad --work $(BUILD)/scan_shift_bad \
	    2>&1 | tee $(LOGS)/scan_shift_bad.log; then \
	  echo "scan-shift passed a broken chain"; exit 1; \
	fi
	grep -q "^FAIL chain 3: the pattern comes out at 0 shifts" $(LOGS)/scan_shift_bad.log
	@echo "scan-shift failed on the broken chain, as it must"

# Four-state reset simulation of the RTL
reset-sim:
	@mkdir -p $(LOGS)
	@echo "== reset-sim"
	python3 scripts/reset_sim.py --work $(BUILD)/reset_sim 2>&1 | tee $(LOGS)/reset_sim.log

# The same simulation with one reset taken out, which must fail
reset-sim-bad:
	@mkdir -p $(LOGS)
	@echo "== reset-sim on a lost reset"
	if python3 scripts/reset_sim.py --bad --work $(BUILD)/reset_sim_bad \
	    2>&1 | tee $(LOGS)/reset_sim_bad.log; then \
	  echo "reset-sim passed a lost reset"; exit 1; \
	fi
	grep -q "^FAIL  vtx_tvalid" $(LOGS)/reset_sim_bad.log
	@echo "reset-sim failed on the lost reset, as it must"

clean:
	rm -rf $(BUILD)
