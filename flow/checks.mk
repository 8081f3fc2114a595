# Own checks on the final layouts: flat timing, scan flush, four-state reset and the targets that signoff does not measure

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
STA := sta -no_splash -threads $(CHECK_THREADS) -exit
IVERILOG := iverilog -g2012 -Wno-timescale
CELL_MODELS := $(CHECKS)/cells.v
SRAM_MODELS := $(wildcard models/*.sv)

.PHONY: check-reset check-reset-netlist check-reset-bad

# Gate models of the kit's cells
$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(@D)
	MODELS=$@ yosys -q -c $< | tee $(CHECKS)/cells.log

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
