# Vertex engine implementation

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := vtx_engine
BUILD ?= build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS := 4

export BUILD_DIR := $(BUILD)
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TOOL_VERSIONS := $(shell yosys -V 2>&1; openroad -version 2>&1)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files: design.json could not be read)
endif
FUNC_SDC := constraints/vtx_engine_func.sdc
SHIFT_SDC := constraints/vtx_engine_shift.sdc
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

.PHONY: all synth floorplan place ci-flow check-flow check-floorplan \
  check-floorplan-bad model-check bench early image ci clean FORCE

all: place check-floorplan

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
ci-flow: check-flow
ci: model-check bench ci-flow early check-floorplan

# Stamp of a stage's inputs
# The stamp is rewritten only when the content of an input or a setting
# changes, so a stage reruns on new content and never on a newer date.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Run one OpenROAD stage script, with its log
define run_stage
@mkdir -p $(LOGS)
@echo "== $(1)"
$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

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

# Bench and mutants on the RTL
bench:
	@echo "== bench"
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff_bench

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

clean:
	rm -rf $(BUILD)
