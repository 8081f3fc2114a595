# Irshad-QRL implementation flow: synthesis to GDS and hand-off views for qrl_slice and qrl_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD := build
THREADS := 8
# make signoff builds the top at SIDE_THREADS beside the slice, so that the two chains together take no more
# than the machine's 15 cores
SIDE_THREADS := 7
PERIOD_PS := 1119.8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
KLAYOUT := klayout -zz
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Timing corners: repair at SS and FF, views at all three
CORNERS := SS FF
VIEW_CORNERS := SS TT FF

# Setup repair's moves per endpoint: while the RTL misses by hundreds of ps, more moves cost time and gain little.
SETUP_ITERATIONS ?= 20
YOSYS := yosys -q
STAMP := flow/lib/stamp.sh

RTL := rtl/qrl_pkg.sv $(filter-out rtl/qrl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL := $(filter-out rtl/qrl_top%,$(RTL))
TOP_RTL := $(RTL)

LIB_SCRIPTS := flow/lib/libraries.tcl flow/lib/util.tcl flow/lib/rc.tcl
FLOORPLAN_SCRIPTS := flow/lib/floorplan.tcl flow/lib/scan_swap.tcl $(LIB_SCRIPTS)
GLOBAL_SCRIPTS := flow/lib/place_global.tcl flow/lib/scan_stitch.tcl $(LIB_SCRIPTS)
DETAIL_SCRIPTS := flow/lib/place_detail.tcl $(LIB_SCRIPTS)

# A level's own scripts; its clock and ECO scripts count only from the tree on.
LEVEL_FILES = $(filter-out flow/$(1)/clock.tcl flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*))

S := $(BUILD)/qrl_slice
T := $(BUILD)/qrl_top

# The top is built with the slice's hand-off views, and its Liberty names the corner where the path says CORNER.
SLICE_VIEWS := views/qrl_slice.lef $(foreach corner,$(VIEW_CORNERS),views/qrl_slice_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),views/qrl_slice_$(corner).latency)
BLOCK_VIEWS_qrl_top := BLOCK_LEFS=views/qrl_slice.lef BLOCK_LIBS=views/qrl_slice_CORNER.lib
BLOCK_FILES_qrl_top := $(SLICE_VIEWS)

.PHONY: all synth-slice synth-top floorplan-slice floorplan-top place-slice place-top place-top-early abstract-slice \
        global-slice images ci ci-place ci-place-bad ci-signoff ci-early check-floorplan check-floorplan-bad check-overflow-bad clean FORCE \
        cts-slice grt-slice route-slice eco-slice finish-slice views-slice signoff-slice \
        cts-top grt-top route-top eco-top fix-slice fix-top finish-top views-top signoff-top \
        handoff handoff-check handoff-check-bad handoff-pins-bad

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
	@$(STAMP) $@ $(SLICE_RTL) flow/lib/synth.tcl -s "$(PERIOD_PS) delay"

$(S)/1_synth.v: $(S)/1_synth.stamp
	DESIGN=qrl_slice OUT_DIR=$(S) CLOCK_PERIOD_PS=$(PERIOD_PS) ABC_MAPPING=delay BLACK_BOXES="" RTL_FILES="$(SLICE_RTL)" \
	  $(YOSYS) -l $(S)/1_synth.log -c flow/lib/synth.tcl

$(T)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/lib/synth.tcl -s "$(PERIOD_PS) stock"

$(T)/1_synth.v: $(T)/1_synth.stamp
	DESIGN=qrl_top OUT_DIR=$(T) CLOCK_PERIOD_PS=$(PERIOD_PS) ABC_MAPPING=stock BLACK_BOXES="qrl_slice" RTL_FILES="$(TOP_RTL)" \
	  $(YOSYS) -l $(T)/1_synth.log -c flow/lib/synth.tcl

# Floorplan, scan flops, taps and power grid
$(S)/2_floorplan.stamp: $(S)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOORPLAN_SCRIPTS) $(call LEVEL_FILES,qrl_slice)

$(S)/2_floorplan.odb: $(S)/2_floorplan.stamp
	DESIGN=qrl_slice BUILD_DIR=$(S) THREADS=$(THREADS) $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(S)/2_floorplan.log

# The outline and the slices' places follow from the abstract alone; their timing views count from 3_place on.
$(T)/2_floorplan.stamp: $(T)/1_synth.v $(SLICE_VIEWS) FORCE
	@$(STAMP) $@ $< $(filter %.lef,$(SLICE_VIEWS)) $(FLOORPLAN_SCRIPTS) $(call LEVEL_FILES,qrl_top)

$(T)/2_floorplan.odb: $(T)/2_floorplan.stamp
	DESIGN=qrl_top BUILD_DIR=$(T) THREADS=$(THREADS) $(BLOCK_VIEWS_qrl_top) \
	  $(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(T)/2_floorplan.log

# Global placement and scan stitch
$(BUILD)/%/3_2_place_scan.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(GLOBAL_SCRIPTS) constraints/$*_func.sdc constraints/$*_common.sdc $(call LEVEL_FILES,$*)

$(BUILD)/%/3_2_place_scan.odb: $(BUILD)/%/3_2_place_scan.stamp
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) $(BLOCK_VIEWS_$*) \
	  $(OPENROAD) flow/lib/place_global.tcl 2>&1 | tee $(BUILD)/$*/3_1_place_gp.log

# Repair and detailed placement
$(BUILD)/%/3_place.stamp: $(BUILD)/%/3_2_place_scan.odb FORCE
	@$(STAMP) $@ $< $(DETAIL_SCRIPTS) constraints/$*_func.sdc constraints/$*_common.sdc $(call LEVEL_FILES,$*) \
	  $(BLOCK_FILES_$*) -s "$(SETUP_ITERATIONS)"

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp
	DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) SETUP_ITERATIONS=$(SETUP_ITERATIONS) $(BLOCK_VIEWS_$*) \
	  $(OPENROAD) flow/lib/place_detail.tcl 2>&1 | tee $(BUILD)/$*/3_place.log


# First slice abstract, from the placed slice
$(S)/abstract.stamp: $(S)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/abstract.tcl flow/lib/abstract_lef.tcl constraints/qrl_slice_func.sdc

$(S)/qrl_slice.lef $(S)/qrl_slice_SS.lib &: $(S)/abstract.stamp
	DESIGN=qrl_slice BUILD_DIR=$(S) THREADS=$(THREADS) CORNER=SS \
	  $(OPENROAD) flow/lib/abstract.tcl 2>&1 | tee $(S)/abstract.log

# Layout pictures for the run records
images: runs/qrl_slice_place.png runs/qrl_top_place.png

# OpenROAD's renderer, without a display. Cells narrower than a pixel are not drawn, so the top is drawn
# at twice the width.
IMAGE_WIDTH_qrl_slice := 900
IMAGE_WIDTH_qrl_top := 1800
IMAGE_UNITS_qrl_slice := u_pipeline.* u_profiles.* u_visitor.* u_wheel.* u_sweep.* u_allocator.*|u_delay.* u_output_queue.*
IMAGE_UNITS_qrl_top := u_intake.* u_tenant.* u_dispatch.* u_merge.* u_pass_*|pass_*
draw_layout = rm -f $(2) && mkdir -p -m 700 $(BUILD)/xdg && ODB=$(1) PNG=$(2) WIDTH=$(IMAGE_WIDTH_$(3)) \
  UNITS="$(IMAGE_UNITS_$(3))" QT_QPA_PLATFORM=offscreen \
  XDG_RUNTIME_DIR=$(BUILD)/xdg openroad -gui -no_init flow/lib/layout_image.tcl > $(BUILD)/$(3)/image.log 2>&1 && test -s $(2)

runs/%_place.png: $(BUILD)/%/3_place.odb
	$(call draw_layout,$<,$@,$*)

runs/%_route.png: $(BUILD)/%/6_final.odb
	$(call draw_layout,$<,$@,$*)

# The top placed on the first slice abstract, from the placed slice, while the slice is not yet routed
place-top-early: abstract-slice
	$(MAKE) place-top SLICE_VIEWS="$(S)/qrl_slice.lef $(S)/qrl_slice_SS.lib" \
	  BLOCK_VIEWS_qrl_top="BLOCK_LEFS=$(S)/qrl_slice.lef BLOCK_LIBS=$(S)/qrl_slice_CORNER.lib"

cts-slice: $(S)/4_cts.odb
grt-slice: $(S)/5_1_grt.odb
route-slice: $(S)/5_route.odb
finish-slice: $(S)/6_final.odb $(S)/6_final.gds
views-slice: $(SLICE_VIEWS)
cts-top: $(T)/4_cts.odb
grt-top: $(T)/5_1_grt.odb
route-top: $(T)/5_route.odb
finish-top: $(T)/6_final.odb $(T)/6_final.gds
views-top: $(T)/6_final.lef $(foreach corner,$(VIEW_CORNERS),$(T)/qrl_top_$(corner).lib)

# Repair on the global routes, then a second route: the slice only (flow/lib/route_global.tcl says why)
GRT_REPAIR_qrl_slice := setup
GRT_REPAIR_qrl_top := 0

STAGE_ENV = DESIGN=$* BUILD_DIR=$(BUILD)/$* THREADS=$(THREADS) CORNERS="$(CORNERS)" SETUP_ITERATIONS=$(SETUP_ITERATIONS) \
  GRT_REPAIR=$(GRT_REPAIR_$*) $(BLOCK_VIEWS_$*)
TIMED_INPUTS = constraints/$*_func.sdc constraints/$*_common.sdc $(LIB_SCRIPTS) $(call LEVEL_FILES,$*) $(BLOCK_FILES_$*)

# Clock tree and timing repair
$(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.odb FORCE
	@$(STAMP) $@ $< flow/lib/cts.tcl flow/lib/macro_clocks.tcl flow/lib/scan_stitch.tcl flow/$*/clock.tcl $(TIMED_INPUTS) -s "$(SETUP_ITERATIONS)"

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp
	$(STAGE_ENV) $(OPENROAD) flow/lib/cts.tcl 2>&1 | tee $(BUILD)/$*/4_cts.log

# Global route, judged by its overflow before detailed routing starts
$(BUILD)/%/5_1_grt.stamp: $(BUILD)/%/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/lib/route_global.tcl flow/lib/overflow.tcl $(TIMED_INPUTS) -s "repair $(GRT_REPAIR_$*)"

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.stamp
	$(STAGE_ENV) $(OPENROAD) flow/lib/route_global.tcl 2>&1 | tee $(BUILD)/$*/5_1_grt.log

# Detailed route
$(BUILD)/%/5_route.stamp: $(BUILD)/%/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/lib/route_detail.tcl $(LIB_SCRIPTS) $(call LEVEL_FILES,$*) $(BLOCK_FILES_$*)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.stamp
	$(STAGE_ENV) $(OPENROAD) flow/lib/route_detail.tcl 2>&1 | tee $(BUILD)/$*/5_route.log

# ECO on the routed database, by the level's script; the finish stage starts from its result. ECO_KEEP_WIRES=1
# takes the shared script that keeps the unchanged wires. On the slice its route of about 1,600 nets took longer
# than a full route and left 62 shorts over the macros (runs/eco_3.rst), so the level's script that routes again
# from guides stays the default.
ECO_KEEP_WIRES ?= 0
ECO_SCRIPT = $(if $(filter 1,$(ECO_KEEP_WIRES)),flow/lib/eco.tcl,flow/$*/eco.tcl)

$(BUILD)/%/5_eco.stamp: $(BUILD)/%/5_route.odb FORCE
	@$(STAMP) $@ $< $(ECO_SCRIPT) flow/lib/eco_open.tcl flow/lib/extract.tcl flow/lib/overflow.tcl $(TIMED_INPUTS)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_eco.stamp
	$(STAGE_ENV) $(OPENROAD) $(ECO_SCRIPT) 2>&1 | tee $(BUILD)/$*/5_eco.log

eco-slice: $(S)/5_eco.odb
eco-top: $(T)/5_eco.odb
fix-slice: $(S)/5_fix.odb
fix-top: $(T)/5_fix.odb

# Slew repair on the routed wires by each driver's SLVT flavor, which keeps its footprint and wires
$(BUILD)/%/5_vt.stamp: $(BUILD)/%/5_eco.odb FORCE
	@$(STAMP) $@ $< flow/lib/eco_vt.tcl flow/lib/extract.tcl $(TIMED_INPUTS)

$(BUILD)/%/5_vt.odb: $(BUILD)/%/5_vt.stamp
	$(STAGE_ENV) $(OPENROAD) flow/lib/eco_vt.tcl 2>&1 | tee $(BUILD)/$*/5_vt.log

# Last fixes on the routed database after the slew stage, by the shared ECO script that keeps every unchanged
# wire and routes only the nets it changed: setup, hold at every corner and slew, with small margins.
# On the top it first takes spare hold buffers off the paths within 20 ps of missing setup, and repairs on
# the extracted wires alone, without placement estimates, in up to two hold rounds (runs/top_route_13.rst).
# Both levels' ECO stages route every net again, which moved run 102's slice paths by up to 57 ps of setup
# at SS after its repair had met them on the routed wires before it, and left run 105's top 10.4 ps short at
# SS. So the last fixes repair setup too, by threshold voltage alone (flow/lib/eco.tcl says why).
FIX_REPAIRS_qrl_slice ?= design setup hold
FIX_REPAIRS_qrl_top ?= design setup hold
FIX_SLEW_MARGIN ?= 5
FIX_HOLD_MARGIN ?= 4
FIX_UNBUFFER_MARGIN_qrl_top := 20
FIX_ESTIMATE_qrl_slice := 1
FIX_ESTIMATE_qrl_top := 0
FIX_HOLD_ROUNDS_qrl_slice := 1
FIX_HOLD_ROUNDS_qrl_top := 2
$(BUILD)/%/5_fix.stamp: $(BUILD)/%/5_vt.odb FORCE
	@$(STAMP) $@ $< flow/lib/eco.tcl flow/lib/extract.tcl scripts/spef_drop_nets.py scripts/port_budgets.py \
	  signoff/qrl_slice.limits.toml signoff/qrl_slice.budgets.toml $(TIMED_INPUTS) \
	  -s "$(FIX_REPAIRS_$*) $(FIX_SLEW_MARGIN) $(FIX_HOLD_MARGIN) $(FIX_UNBUFFER_MARGIN_$*) $(FIX_ESTIMATE_$*) $(FIX_HOLD_ROUNDS_$*)"

$(BUILD)/%/5_fix.odb: $(BUILD)/%/5_fix.stamp
	$(STAGE_ENV) SLICE_BUDGETS=arcs ECO_FROM=5_vt ECO_STAGE=5_fix ECO_REPAIRS="$(FIX_REPAIRS_$*)" ECO_SLEW_MARGIN=$(FIX_SLEW_MARGIN) \
	  ECO_HOLD_MARGIN=$(FIX_HOLD_MARGIN) ECO_UNBUFFER_MARGIN=$(FIX_UNBUFFER_MARGIN_$*) ECO_ESTIMATE=$(FIX_ESTIMATE_$*) ECO_HOLD_ROUNDS=$(FIX_HOLD_ROUNDS_$*) \
	  $(OPENROAD) flow/lib/eco.tcl 2>&1 | tee $(BUILD)/$*/5_fix.log

# A second round of the last fixes, on slew alone, for a load that the first round's own buffers leave over
# the limit. Run 106's slice kept one, slew_buffer_102340/A at 407 ps, at the end of its driver's net across
# the north-west state bank, and a single slow load gets a repeater halfway to its driver.
$(BUILD)/%/5_fix2.stamp: $(BUILD)/%/5_fix.odb FORCE
	@$(STAMP) $@ $< flow/lib/eco.tcl flow/lib/extract.tcl scripts/spef_drop_nets.py scripts/port_budgets.py \
	  signoff/qrl_slice.limits.toml signoff/qrl_slice.budgets.toml $(TIMED_INPUTS) \
	  -s "design $(FIX_SLEW_MARGIN) $(FIX_ESTIMATE_$*)"

$(BUILD)/%/5_fix2.odb: $(BUILD)/%/5_fix2.stamp
	$(STAGE_ENV) SLICE_BUDGETS=arcs ECO_FROM=5_fix ECO_STAGE=5_fix2 ECO_REPAIRS=design ECO_SLEW_MARGIN=$(FIX_SLEW_MARGIN) \
	  ECO_ESTIMATE=$(FIX_ESTIMATE_$*) $(OPENROAD) flow/lib/eco.tcl 2>&1 | tee $(BUILD)/$*/5_fix2.log

# Markers that the last round leaves, as its database holds them (a round with nothing to route keeps its
# input's wires and markers): their nets are routed again with every other wire kept. Run 106's second round
# left net331 against state bank 1's corner and a VSS bar on M3 and M4 at (80.7, 69.7 um).
$(BUILD)/%/5_fix3.stamp: $(BUILD)/%/5_fix2.odb FORCE
	@$(STAMP) $@ $< flow/lib/eco_markers.tcl flow/lib/route_edges.tcl $(LIB_SCRIPTS) $(call LEVEL_FILES,$*)

$(BUILD)/%/5_fix3.odb: $(BUILD)/%/5_fix3.stamp
	$(STAGE_ENV) ECO_FROM=5_fix2 ECO_STAGE=5_fix3 $(OPENROAD) flow/lib/eco_markers.tcl 2>&1 | tee $(BUILD)/$*/5_fix3.log

# Fill, final database, netlist, parasitics, SDC and abstract, from the last routed stage: the top's last fixes
# after the ECO and slew stage, and the slice's second round and marker round after them. The slice's
# last-fix route had left a short to VSS in a register file's pin gap (run 76) until M5 was closed over the
# gaps (run 81, runs/slice_route_14.rst).
# ROUTED_<level>=5_route finishes the routed database as it is.
ROUTED_qrl_slice ?= 5_fix3
ROUTED_qrl_top ?= 5_fix

$(BUILD)/%/6_final.stamp: FORCE
	@$(STAMP) $@ $(BUILD)/$*/$(ROUTED_$*).odb flow/lib/finish.tcl flow/lib/abstract_lef.tcl flow/lib/extract.tcl $(TIMED_INPUTS) -s "$(ROUTED_$*)"

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.lef: $(BUILD)/%/6_final.stamp
	$(STAGE_ENV) ROUTED=$(ROUTED_$*) $(OPENROAD) flow/lib/finish.tcl 2>&1 | tee $(BUILD)/$*/6_final.log

$(S)/6_final.stamp: $(S)/$(ROUTED_qrl_slice).odb
$(T)/6_final.stamp: $(T)/$(ROUTED_qrl_top).odb

# GDS from the final DEF, streamed by KLayout with the platform's layer map and cells kept as instances.
# The .lyt finds its LEFs from the DEF's folder. The kit's SRAMs have no GDS and stay empty cells.
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM)/lef/$(macro).lef)
KIT_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS_qrl_top := $(S)/6_final.gds
BLOCK_LEF_FILES_qrl_top := views/qrl_slice.lef

# KLayout reads every LEF in the DEF's folder unless told not to, and the level's own abstract lies there.
$(BUILD)/%/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) $(BLOCK_LEF_FILES_$*) --reference-dir $(BUILD)/$*
	sed -i 's|<lefdef>|<lefdef>\n   <read-lef-with-def>false</read-lef-with-def>|' $@

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def $(BUILD)/%/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -rd design_name=$* -rd in_def=$< -rd in_files="$(KIT_GDS) $(BLOCK_GDS_$*)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$*/6_final_gds.log

$(T)/klayout.lyt: $(BLOCK_LEF_FILES_qrl_top)
$(T)/6_final.gds: $(S)/6_final.gds

# Hand-off views: the abstract and one Liberty a corner, each in a session with that corner alone.
# SLICE_VIEWS_FROM=committed builds the top on the views in the checkout, without rebuilding the slice.
SLICE_VIEWS_FROM ?= build
ifneq ($(SLICE_VIEWS_FROM),committed)
views/qrl_slice.lef: $(S)/6_final.lef
	mkdir -p $(@D)
	{ echo "# written by flow/lib/abstract_lef.tcl (make views-slice) from the routed slice"; cat $<; } > $@

$(S)/views.stamp: $(S)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/lib/views.tcl constraints/qrl_slice_func.sdc constraints/qrl_slice_common.sdc $(LIB_SCRIPTS)

views/qrl_slice_%.lib: $(S)/views.stamp
	mkdir -p $(@D)
	DESIGN=qrl_slice BUILD_DIR=$(S) THREADS=$(THREADS) CORNER=$* VIEWS_DIR=views \
	  $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(S)/views_$*.log
	sed -i '0,/comment *: "";/s//comment : "written by flow\/lib\/views.tcl (make views-slice) from the routed slice";/' $@

# The flops' mean clock latency comes out of the same session as each Liberty view.
views/qrl_slice_%.latency: views/qrl_slice_%.lib
	test -s $@
endif

$(T)/views.stamp: $(T)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/lib/views.tcl constraints/qrl_top_func.sdc constraints/qrl_top_common.sdc $(LIB_SCRIPTS) \
	  $(SLICE_VIEWS)

$(T)/qrl_top_%.lib: $(T)/views.stamp
	DESIGN=qrl_top BUILD_DIR=$(T) THREADS=$(THREADS) CORNER=$* VIEWS_DIR=$(T) \
	  BLOCK_LEFS=views/qrl_slice.lef BLOCK_LIBS=views/qrl_slice_$*.lib \
	  $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(T)/views_$*.log

# Sign-off, every group, each level into its own folder
signoff-slice: finish-slice views-slice
	signoff run signoff/qrl_slice.toml -j $(THREADS) --out $(BUILD)/signoff/qrl_slice

signoff-top: finish-top views-top
	signoff run signoff/qrl_top.toml -j $(THREADS) --out $(BUILD)/signoff/qrl_top

# Checks
check-floorplan: $(S)/3_place.odb
	DESIGN=qrl_slice ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(S)/check_floorplan.log

check-floorplan-bad: $(S)/3_place.odb
	DESIGN=qrl_slice ODB=$< CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(S)/check_floorplan_bad.log 2>&1 && { echo "check-floorplan-bad: the check passed a bad floorplan" >&2; exit 1; } || \
	  grep -q "FLOORPLAN CHECK FAIL" $(S)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the check failed the bad floorplan, as it must"

# The global route's overflow limit, on a report of 60 and on a route that left none
check-overflow-bad:
	mkdir -p $(BUILD)
	echo 'source flow/lib/overflow.tcl; check_route_overflow tests/cases/congestion_bad.rpt 50' | tclsh /dev/stdin \
	  > $(BUILD)/check_overflow_bad.log 2>&1 && { echo "check-overflow-bad: the check passed an overflow of 60" >&2; exit 1; } || \
	  grep -q "overflow 60 is over the limit of 50" $(BUILD)/check_overflow_bad.log
	echo 'source flow/lib/overflow.tcl; check_route_overflow tests/cases/no_such.rpt 50' | tclsh /dev/stdin | grep -q "overflow: 0 "
	@echo "check-overflow-bad: the check failed the overflow of 60 and passed a route without a report, as it must"

ci-place: $(S)/3_2_place_scan.odb
	DESIGN=qrl_slice BUILD_DIR=$(S) $(OPENROAD) scripts/check_place_gate.tcl 2>&1 | tee $(S)/ci_place.log

ci-place-bad: $(S)/3_2_place_scan.odb
	DESIGN=qrl_slice BUILD_DIR=$(S) SDC=tests/cases/place_gate_bad.sdc $(OPENROAD) scripts/check_place_gate.tcl \
	  > $(S)/ci_place_bad.log 2>&1 && { echo "ci-place-bad: the gate passed a bad constraint" >&2; exit 1; } || \
	  grep -q "PLACE GATE FAIL" $(S)/ci_place_bad.log
	@echo "ci-place-bad: the gate failed the bad constraint, as it must"

# The two levels' function checks run side by side, each on about half of the machine.
ci-signoff:
	mkdir -p $(BUILD); \
	signoff run signoff/qrl_slice.toml --only lock,design,bench,coverage,mutants -j 7 \
	  --out $(BUILD)/signoff/qrl_slice.ci > $(BUILD)/ci_signoff_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/qrl_top.toml --only lock,design,bench,coverage,mutants -j 7 \
	  --out $(BUILD)/signoff/qrl_top.ci > $(BUILD)/ci_signoff_top.log 2>&1 & top=$$!; \
	status=0; wait $$slice || status=1; wait $$top || status=1; \
	tail -n 25 $(BUILD)/ci_signoff_slice.log $(BUILD)/ci_signoff_top.log; exit $$status

ci-early: $(S)/3_2_place_scan.odb $(T)/1_synth.v
	signoff run signoff/qrl_slice.toml --early $(S)/3_2_place_scan.odb -j $(THREADS) --out $(BUILD)/signoff/qrl_slice.early
	signoff run signoff/qrl_top.toml --early $(T)/1_synth.v -j $(THREADS) --out $(BUILD)/signoff/qrl_top.early

# Every step runs even after a failure, and the last line counts them.
CI_STEPS := ci-signoff ci-place ci-place-bad ci-early check-floorplan check-floorplan-bad check-overflow-bad check-reset check-reset-bad \
  handoff-check-bad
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

include flow/checks.mk

# Hand-off: every view of both levels from their final databases into build/handoff/ with a manifest
# (flow/handoff.mk). From an empty build folder it runs the whole flow; HANDOFF_FROM_BUILD=1 takes the final
# files in build/ as they are and fails on a missing one.
include flow/handoff.mk
