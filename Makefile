# Irshad-QRL implementation flow: synthesis, floorplan and placement for qrl_slice and qrl_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
THREADS := 8
PERIOD_PS := 1119.8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS := yosys -q
STAMP := flow/lib/stamp.sh

RTL := rtl/qrl_pkg.sv $(filter-out rtl/qrl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(filter-out rtl/qrl_top%,$(RTL))
TOP_RTL := $(RTL)

LIB_SCRIPTS := flow/lib/libraries.tcl flow/lib/util.tcl flow/lib/rc.tcl
FLOORPLAN_SCRIPTS := flow/lib/floorplan.tcl flow/lib/scan_swap.tcl $(LIB_SCRIPTS)
GLOBAL_SCRIPTS := flow/lib/place_global.tcl flow/lib/scan_stitch.tcl $(LIB_SCRIPTS)
DETAIL_SCRIPTS := flow/lib/place_detail.tcl $(LIB_SCRIPTS)

S := $(BUILD)/qrl_slice
T := $(BUILD)/qrl_top

.PHONY: all synth-slice synth-top floorplan-slice floorplan-top place-slice place-top abstract-slice \
        global-slice images ci ci-place ci-place-bad ci-signoff ci-early check-floorplan check-floorplan-bad cts-slice route-slice clean FORCE

all: place-slice place-top

synth-slice: $(S)/1_synth.v
synth-top: $(T)/1_synth.v
floorplan-slice: $(S)/2_floorplan.odb
floorplan-top: $(T)/2_floorplan.odb
global-slice: $(S)/3_2_place_scan.odb
place-slice: $(S)/3_place.odb
place-top: $(T)/3_place.odb
abstract-slice: $(S)/qrl_slice.lef $(S)/qrl_slice_SS.lib

# Synthesis
$(S)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(SLICE_RTL) flow/lib/synth.tcl -s "$(PERIOD_PS)"

$(S)/1_synth.v: $(S)/1_synth.stamp
	DESIGN=qrl_slice OUT_DIR=$(S) CLOCK_PERIOD_PS=$(PERIOD_PS) BLACK_BOXES="" RTL_FILES="$(SLICE_RTL)" \
	  $(YOSYS) -l $(S)/1_synth.log -c flow/lib/synth.tcl

$(T)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/lib/synth.tcl -s "$(PERIOD_PS)"

$(T)/1_synth.v: $(T)/1_synth.stamp
	DESIGN=qrl_top OUT_DIR=$(T) CLOCK_PERIOD_PS=$(PERIOD_PS) BLACK_BOXES="qrl_slice" RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -l $(T)/1_synth.log -c flow/lib/synth.tcl

# Floorplan, scan flops, taps and power grid
$(S)/2_floorplan.stamp: $(S)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_SCRIPTS) $(wildcard flow/qrl_slice/*)

$(S)/2_floorplan.odb: $(S)/2_floorplan.stamp
	DESIGN=qrl_slice BUILD_DIR=$(S) THREADS=$(THREADS) $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(S)/2_floorplan.log

$(T)/2_floorplan.stamp: $(T)/1_synth.v $(S)/qrl_slice.lef $(S)/qrl_slice_SS.lib FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FLOORPLAN_SCRIPTS) $(wildcard flow/qrl_top/*)

$(T)/2_floorplan.odb: $(T)/2_floorplan.stamp
	DESIGN=qrl_top BUILD_DIR=$(T) THREADS=$(THREADS) BLOCK_LEFS=$(S)/qrl_slice.lef BLOCK_LIBS=$(S)/qrl_slice_SS.lib \
	  $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(T)/2_floorplan.log

# Global placement and scan stitch
$(BUILD)/%/3_2_place_scan.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(GLOBAL_SCRIPTS) constraints/$*_func.sdc constraints/$*_common.sdc $(wildcard flow/$*/*)

$(BUILD)/%/3_2_place_scan.odb: $(BUILD)/%/3_2_place_scan.stamp
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) $(BLOCK_VIEWS_$*) \
	  $(OPENROAD) flow/lib/place_global.tcl 2>&1 | tee $(BUILD)/$*/3_1_place_gp.log

# Repair and detailed placement
$(BUILD)/%/3_place.stamp: $(BUILD)/%/3_2_place_scan.odb FORCE
	@$(STAMP) $@ $< $(DETAIL_SCRIPTS) constraints/$*_func.sdc constraints/$*_common.sdc $(wildcard flow/$*/*)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) $(BLOCK_VIEWS_$*) \
	  $(OPENROAD) flow/lib/place_detail.tcl 2>&1 | tee $(BUILD)/$*/3_place.log

BLOCK_VIEWS_qrl_top := BLOCK_LEFS=$(S)/qrl_slice.lef BLOCK_LIBS=$(S)/qrl_slice_SS.lib

# First slice abstract, from the placed slice
$(S)/abstract.stamp: $(S)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/abstract.tcl constraints/qrl_slice_func.sdc

$(S)/qrl_slice.lef $(S)/qrl_slice_SS.lib &: $(S)/abstract.stamp
	DESIGN=qrl_slice BUILD_DIR=$(S) THREADS=$(THREADS) CORNER=SS \
	  $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(S)/abstract.log

# Layout pictures for the run records
images: runs/qrl_slice_place.png runs/qrl_top_place.png

runs/%_place.png: $(BUILD)/%/3_place.odb
	ODB=$< DEF=$(BUILD)/$*/3_place.def $(OPENROAD) flow/lib/write_def.tcl > $(BUILD)/$*/write_def.log 2>&1
	klayout -b -r flow/lib/layout_image.py -rd def=$(BUILD)/$*/3_place.def -rd png=$@ -rd blocks="$(IMAGE_BLOCKS_$*)"

# KLayout reads LEF paths from the DEF's folder, so this one is absolute.
IMAGE_BLOCKS_qrl_top := $(abspath $(S)/qrl_slice.lef)

# Later stages are not written yet.
cts-slice route-slice:
	@echo "$@: clock tree and routing are not part of the flow yet" >&2
	@exit 1

# Checks
check-floorplan: $(S)/3_place.odb
	DESIGN=qrl_slice ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(S)/check_floorplan.log

check-floorplan-bad: $(S)/3_place.odb
	DESIGN=qrl_slice ODB=$< CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(S)/check_floorplan_bad.log 2>&1 && { echo "check-floorplan-bad: the check passed a bad floorplan" >&2; exit 1; } || \
	  grep -q "FLOORPLAN CHECK FAIL" $(S)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed the bad floorplan, as it must"

ci-place: $(S)/3_2_place_scan.odb
	DESIGN=qrl_slice BUILD_DIR=$(S) $(OPENROAD) scripts/check_place_gate.tcl 2>&1 | tee $(S)/ci_place.log

ci-place-bad: $(S)/3_2_place_scan.odb
	DESIGN=qrl_slice BUILD_DIR=$(S) SDC=tests/cases/place_gate_bad.sdc $(OPENROAD) scripts/check_place_gate.tcl \
	  > $(S)/ci_place_bad.log 2>&1 && { echo "ci-place-bad: the gate passed a bad constraint" >&2; exit 1; } || \
	  grep -q "PLACE GATE FAIL" $(S)/ci_place_bad.log
	@echo "ci-place-bad: the gate failed the bad constraint, as it must"

ci-signoff:
	signoff run signoff/qrl_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/qrl_slice.ci
	signoff run signoff/qrl_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/qrl_top.ci

ci-early: $(S)/3_2_place_scan.odb $(T)/1_synth.v
	signoff run signoff/qrl_slice.toml --early $(S)/3_2_place_scan.odb -j $(THREADS) --out $(BUILD)/signoff/qrl_slice.early
	signoff run signoff/qrl_top.toml --early $(T)/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/qrl_top.early

# Every step runs even after a failure, and the last line counts them.
CI_STEPS := ci-signoff ci-place ci-place-bad ci-early check-floorplan check-floorplan-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed" >&2; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(S) $(T)
