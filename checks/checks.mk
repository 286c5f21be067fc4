# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

# Included by the Makefile after flow.mk. Each check writes to a folder of
# its own under CHECKS_OUT and fails when an input is missing.

CHECKS_OUT    ?= $(BUILD)/checks
FINAL_DB      ?= $(FLOW_RESULTS)/6_final.odb
FINAL_DEF     ?= $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_SPEF    ?= $(FLOW_RESULTS)/6_final.spef

# Fails the recipe when a named input is missing.
need_inputs = for file in $(1); do [ -f "$$file" ] || { echo "$(2): $$file is missing"; exit 1; }; done

CELL_MODELS := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020, \
                 $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/stdcell/asap7sc7p5t_$(group).v) \
               $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/fakeram_256x64.v \
               $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/fakeram_256x128.v

.PHONY: check-scan check-reset

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced through the netlist and held against the stitch
# lines of the placement log, then a pattern is shifted through all of them.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_RECORD  ?= $(FLOW_LOGS)/3_3_place_gp.log
SCAN_CHAINS  ?= $(shell sed -nE 's/.*SCAN_CHAINS *= *([0-9]+).*/\1/p' rtl/lom_pkg.sv)
SCAN_OUT     := $(CHECKS_OUT)/scan

check-scan:
	@$(call need_inputs,$(SCAN_NETLIST) $(SCAN_RECORD) $(CELL_MODELS),check-scan)
	rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)
	python3 checks/scan_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_RECORD) \
	  --chains $(SCAN_CHAINS) --out $(SCAN_OUT)
	printf '%s\n' '--timescale 1ns/1ps' -I$(SCAN_OUT) $(CELL_MODELS) $(SCAN_OUT)/netlist_sim.v \
	  checks/scan_shift_tb.sv > $(SCAN_OUT)/files.f
	SIM_THREADS=$(THREADS) $(TOOLS_DIR)/check_sim.sh SCAN $(SCAN_OUT) scan_shift_tb $(SCAN_OUT)/files.f

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_OUT    := $(CHECKS_OUT)/reset
RESET_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/icg_cell.sv

check-reset:
	@$(call need_inputs,$(RESET_MODELS) $(RTL_FILES) checks/reset_tb.sv,check-reset)
	rm -rf $(RESET_OUT) && mkdir -p $(RESET_OUT)
	printf '%s\n' '--timescale 1ns/1ps' -Irtl $(RESET_MODELS) $(RTL_FILES) checks/reset_tb.sv > $(RESET_OUT)/files.f
	SIM_THREADS=$(THREADS) $(TOOLS_DIR)/check_sim.sh RESET $(RESET_OUT) reset_tb $(RESET_OUT)/files.f
