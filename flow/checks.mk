# Own checks on the final layouts: flat timing, scan flush, four-state reset and the targets that signoff does not measure

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
STA := sta -no_splash -threads $(CHECK_THREADS) -exit
IVERILOG := iverilog -g2012 -Wno-timescale
CELL_MODELS := $(CHECKS)/cells.v
SRAM_MODELS := $(wildcard models/*.sv)

.PHONY: checks check-flat check-flat-bad check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad \
        check-targets check-targets-bad signoff

# Gate models of the kit's cells
$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	MODELS=$@ yosys -q -c $< | tee $(CHECKS)/cells.log

# Flat timing: both final netlists with their parasitics, one session a corner. CORNER in a parasitics path
# stands for the corner's name.
FLAT_TOP_NETLIST ?= $(T)/6_final.v
FLAT_SLICE_NETLIST ?= $(S)/6_final.v
FLAT_TOP_SPEF ?= $(T)/6_final_CORNER.spef
FLAT_SLICE_SPEF ?= $(S)/6_final_CORNER.spef
FLAT := $(CHECKS)/flat

flat_env = TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(1),$(FLAT_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$(1),$(FLAT_SLICE_SPEF)) \
  TOP_BUDGETS=$(FLAT)/top_budgets.tcl SLICE_BUDGETS=$(FLAT)/slice_budgets.tcl CORNER=$(1)

$(FLAT)/top_budgets.tcl $(FLAT)/slice_budgets.tcl &: scripts/port_budgets.py signoff/qrl_top.limits.toml \
    signoff/qrl_slice.limits.toml signoff/qrl_slice.budgets.toml
	mkdir -p $(FLAT)
	python3 scripts/port_budgets.py func signoff/qrl_top.limits.toml > $(FLAT)/top_budgets.tcl
	python3 scripts/port_budgets.py func signoff/qrl_slice.limits.toml signoff/qrl_slice.budgets.toml > $(FLAT)/slice_budgets.tcl

check-flat: $(FLAT)/top_budgets.tcl $(FLAT)/slice_budgets.tcl
	status=0; \
	for corner in SS FF; do \
	  $(call flat_env,$$corner) REPORT=$(FLAT)/ports_$$corner.txt $(STA) scripts/flat_timing.tcl \
	    > $(FLAT)/flat_$$corner.log 2>&1 || status=1; \
	  grep "^FLAT TIMING" $(FLAT)/flat_$$corner.log || { echo "check-flat: no verdict at $$corner" >&2; status=1; }; \
	done; \
	exit $$status

check-flat-bad: $(FLAT)/top_budgets.tcl $(FLAT)/slice_budgets.tcl
	$(call flat_env,SS) CASE=tests/cases/flat_timing_bad.tcl REPORT=$(FLAT)/bad_ports.txt \
	  $(STA) scripts/flat_timing.tcl > $(FLAT)/bad.log 2>&1 && \
	  { echo "check-flat-bad: the check passed a bad output budget" >&2; exit 1; } || \
	  grep -q 'fail: top port desc_out_data\[0\]: setup slack' $(FLAT)/bad.log
	$(call flat_env,SS) SLICE_SPEF=$(FLAT)/no_such.spef REPORT=$(FLAT)/bad_missing.txt \
	  $(STA) scripts/flat_timing.tcl > $(FLAT)/bad_missing.log 2>&1 && \
	  { echo "check-flat-bad: the check passed without the slice's parasitics" >&2; exit 1; } || \
	  grep -q "fail: input SLICE_SPEF is missing" $(FLAT)/bad_missing.log
	$(call flat_env,SS) CASE=tests/cases/flat_timing_unannotated.tcl REPORT=$(FLAT)/bad_unannotated.txt \
	  $(STA) scripts/flat_timing.tcl > $(FLAT)/bad_unannotated.log 2>&1 && \
	  { echo "check-flat-bad: the check passed a net without parasitics" >&2; exit 1; } || \
	  grep -q "fail: 1 drivers with loads have no parasitics, the first: " $(FLAT)/bad_unannotated.log
	$(call flat_env,SS) TOP_SPEF=$(subst CORNER,SS,$(FLAT_SLICE_SPEF)) REPORT=$(FLAT)/bad_names.txt \
	  $(STA) scripts/flat_timing.tcl > $(FLAT)/bad_names.log 2>&1 && \
	  { echo "check-flat-bad: the check passed the slice's parasitics read as the top's" >&2; exit 1; } || \
	  grep -q "fail: top parasitics: .* warnings" $(FLAT)/bad_names.log
	@echo "check-flat-bad: the check failed the bad budget, the missing and unmatched parasitics and the net added after extraction, as it must"

# Scan flush: each level's chains traced on its final database, then shifted through its final netlist. The
# top's trace counts each slice chain that it passes by the slice's own trace.
SCAN_SLICE_ODB ?= $(S)/6_final.odb
SCAN_SLICE_NETLIST ?= $(S)/6_final.v
SCAN_TOP_ODB ?= $(T)/6_final.odb
SCAN_TOP_NETLIST ?= $(T)/6_final.v
SCAN := $(CHECKS)/scan
SCAN_SEED ?= 1

# Compile and run the flush of one level: DUT, chain count, folder with chains.vh, netlists
scan_flush = $(IVERILOG) -o $(3)/flush.vvp -DDUT=$(1) -DCHAINS=$(2) -I$(3) -s scan_flush_tb \
    $(CELL_MODELS) $(SRAM_MODELS) $(4) scripts/scan_flush_tb.sv > $(3)/compile.log 2>&1 && \
  vvp -n $(3)/flush.vvp +seed=$(SCAN_SEED) > $(3)/flush.log 2>&1; \
  grep -E "^(chain|fail|SCAN)" $(3)/flush.log

check-scan: $(CELL_MODELS)
	mkdir -p $(SCAN)/qrl_slice $(SCAN)/qrl_top
	ODB=$(SCAN_SLICE_ODB) CHAINS=$(SCAN)/qrl_slice/chains.vh \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/scan_trace.tcl > $(SCAN)/qrl_slice/trace.log 2>&1 || \
	  { tail -n 20 $(SCAN)/qrl_slice/trace.log; exit 1; }
	ODB=$(SCAN_TOP_ODB) CHAINS=$(SCAN)/qrl_top/chains.vh BLOCK_CHAINS=$(SCAN)/qrl_slice/chains.vh \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/scan_trace.tcl > $(SCAN)/qrl_top/trace.log 2>&1 || \
	  { tail -n 20 $(SCAN)/qrl_top/trace.log; exit 1; }
	$(call scan_flush,qrl_slice,2,$(SCAN)/qrl_slice,$(SCAN_SLICE_NETLIST))
	$(call scan_flush,qrl_top,8,$(SCAN)/qrl_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))
	grep -q "^SCAN FLUSH PASS" $(SCAN)/qrl_slice/flush.log
	grep -q "^SCAN FLUSH PASS" $(SCAN)/qrl_top/flush.log

check-scan-bad: $(CELL_MODELS)
	mkdir -p $(SCAN)/bad
	ODB=$(SCAN_SLICE_ODB) CHAINS=$(SCAN)/bad/chains.vh CASE=tests/cases/scan_flush_bad.tcl NETLIST=$(SCAN)/bad/netlist.v \
	  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/scan_trace.tcl > $(SCAN)/bad/trace.log 2>&1 || \
	  { tail -n 20 $(SCAN)/bad/trace.log; exit 1; }
	$(call scan_flush,qrl_slice,2,$(SCAN)/bad,$(SCAN)/bad/netlist.v) || true
	grep -q "^SCAN FLUSH FAIL" $(SCAN)/bad/flush.log && grep -q "^fail: chain 0" $(SCAN)/bad/flush.log || \
	  { echo "check-scan-bad: the flush passed a chain with a flop off scan_en" >&2; exit 1; }
	@echo "check-scan-bad: the flush failed the chain with a flop off scan_en, as it must"

# Four-state reset: the RTL as Yosys elaborates it, and the final netlists when they exist
RESET := $(CHECKS)/reset
RESET_TOP_NETLIST ?= $(T)/6_final.v
RESET_SLICE_NETLIST ?= $(S)/6_final.v

reset_run = $(IVERILOG) -o $(1)/reset.vvp -s reset_x_tb $(2) $(SRAM_MODELS) $(CELL_MODELS) scripts/reset_x_tb.sv \
    > $(1)/compile.log 2>&1 && \
  vvp -n $(1)/reset.vvp > $(1)/reset.log 2>&1; \
  grep -E "^(fail|reset|RESET)" $(1)/reset.log

check-reset: $(CELL_MODELS)
	mkdir -p $(RESET)/rtl
	RTL_FILES="$(TOP_RTL)" OUT=$(RESET)/rtl/qrl_top.v yosys -q -l $(RESET)/rtl/yosys.log -c scripts/rtl_to_verilog.tcl
	$(call reset_run,$(RESET)/rtl,-DELABORATED $(RESET)/rtl/qrl_top.v)
	grep -q "^RESET X CHECK PASS" $(RESET)/rtl/reset.log

check-reset-netlist: $(CELL_MODELS)
	mkdir -p $(RESET)/netlist
	$(call reset_run,$(RESET)/netlist,$(RESET_TOP_NETLIST) $(RESET_SLICE_NETLIST))
	grep -q "^RESET X CHECK PASS" $(RESET)/netlist/reset.log

check-reset-bad: $(CELL_MODELS)
	rm -rf $(RESET)/bad && mkdir -p $(RESET)/bad/rtl
	cp $(TOP_RTL) $(RESET)/bad/rtl/
	sed -f tests/cases/reset_x_bad.sed rtl/qrl_top_skid.sv > $(RESET)/bad/rtl/qrl_top_skid.sv
	! cmp -s rtl/qrl_top_skid.sv $(RESET)/bad/rtl/qrl_top_skid.sv || \
	  { echo "check-reset-bad: the bad case no longer changes the skid buffer" >&2; exit 1; }
	RTL_FILES="$(addprefix $(RESET)/bad/,$(TOP_RTL))" OUT=$(RESET)/bad/qrl_top.v \
	  yosys -q -l $(RESET)/bad/yosys.log -c scripts/rtl_to_verilog.tcl
	$(call reset_run,$(RESET)/bad,-DELABORATED $(RESET)/bad/qrl_top.v) || true
	grep -q "^fail: desc_out_valid is" $(RESET)/bad/reset.log || \
	  { echo "check-reset-bad: the check passed a skid buffer without reset" >&2; exit 1; }
	@echo "check-reset-bad: the check failed the skid buffer without reset, as it must"

# Targets that signoff does not measure: layouts, and the two levels' signoff runs
TARGETS_SLICE_PLACED ?= $(S)/3_2_place_scan.odb
TARGETS_SLICE_FINAL ?= $(S)/6_final.odb
TARGETS_TOP_FINAL ?= $(T)/6_final.odb
TARGETS_SLICE_SIGNOFF ?= $(BUILD)/signoff/qrl_slice
TARGETS_TOP_SIGNOFF ?= $(BUILD)/signoff/qrl_top
TARGETS := $(CHECKS)/targets

targets_layouts = SLICE_PLACED=$(TARGETS_SLICE_PLACED) SLICE_FINAL=$(TARGETS_SLICE_FINAL) TOP_FINAL=$(TARGETS_TOP_FINAL) \
  openroad -no_init -threads $(CHECK_THREADS) -exit scripts/check_targets.tcl

check-targets:
	mkdir -p $(TARGETS)
	status=0; \
	$(targets_layouts) > $(TARGETS)/layouts.log 2>&1 || status=1; \
	grep -E "^(note|fail|TARGETS)" $(TARGETS)/layouts.log || status=1; \
	python3 scripts/check_targets.py --top $(TARGETS_TOP_SIGNOFF) --slice $(TARGETS_SLICE_SIGNOFF) \
	  > $(TARGETS)/reports.log 2>&1 || status=1; \
	cat $(TARGETS)/reports.log; \
	exit $$status

# Each fault of the bad cases must show as its own failure.
TARGETS_BAD_LINES := "slice start utilization" "qrl_slice: SLVT is" "qrl_slice: signal net .* reaches M6" \
  "qrl_top: signal net .* reaches M8" "port desc_in_valid is on the east side" "u_slice2 in the north_east quadrant is at R0" \
  "the channel west of u_slice1" "qrl_top: the die of .* from 1.6 : 1"

check-targets-bad:
	mkdir -p $(TARGETS)
	CASE=tests/cases/targets_bad.tcl $(targets_layouts) > $(TARGETS)/bad_layouts.log 2>&1 && \
	  { echo "check-targets-bad: the check passed the bad layouts" >&2; exit 1; } || true
	for line in $(TARGETS_BAD_LINES); do \
	  grep -q "^fail: .*$$line" $(TARGETS)/bad_layouts.log || \
	    { echo "check-targets-bad: no failure for: $$line" >&2; exit 1; }; \
	done
	python3 scripts/check_targets.py --top tests/cases/targets_bad/qrl_top --slice tests/cases/targets_bad/qrl_slice \
	  --bench-logs tests/cases/targets_bad/bench_latency.txt > $(TARGETS)/bad_reports.log 2>&1 && \
	  { echo "check-targets-bad: the check passed the bad reports" >&2; exit 1; } || true
	grep -q "^fail: rail VDD: summed static drop" $(TARGETS)/bad_reports.log
	grep -q "^fail: idle latency 16 cycles" $(TARGETS)/bad_reports.log
	@echo "check-targets-bad: the check failed every bad layout and report, as it must"

# Own checks and their known-bad cases; every one runs even after a failure, and the last line counts them.
CHECK_STEPS := check-flat check-flat-bad check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad \
  check-targets check-targets-bad

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$step failed" >&2; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Full sign-off: every level rebuilt from a clean build folder to GDS through its ECO, then signoff on each and
# the own checks, which all run even after a failure. The two levels are built side by side, the slice at THREADS
# and the top at SIDE_THREADS, the top on the slice
# views in the checkout; once the slice is finished its views are written again, and where they differ from the
# ones the top was built on, the top is built again on the new ones before it is signed off.
signoff:
	$(MAKE) --no-print-directory clean
	mkdir -p $(T)
	sha256sum $(SLICE_VIEWS) > $(T)/built_on_views.sha256
	@status=0; \
	$(MAKE) --no-print-directory finish-slice > $(BUILD)/signoff_slice_chain.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory THREADS=$(SIDE_THREADS) SLICE_VIEWS_FROM=committed $(T)/6_final.odb > $(BUILD)/signoff_top_chain.log 2>&1 & top=$$!; \
	wait $$slice || { status=1; echo "signoff: the slice's build failed ($(BUILD)/signoff_slice_chain.log)" >&2; }; \
	wait $$top || { status=1; echo "signoff: the top's build failed ($(BUILD)/signoff_top_chain.log)" >&2; }; \
	[ $$status -eq 0 ]
	$(MAKE) --no-print-directory views-slice
	@if sha256sum --quiet -c $(T)/built_on_views.sha256; then \
	  echo "signoff: the rebuilt slice's views are the ones the top was built on"; \
	else echo "signoff: the rebuilt slice's views differ from the ones the top was built on; the top is built again"; fi
	$(MAKE) --no-print-directory finish-top
	@failed=0; \
	for step in signoff-slice signoff-top checks; do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: $$step failed" >&2; }; \
	done; \
	echo "signoff: $$failed of 3 steps failed"; \
	[ $$failed -eq 0 ]
