# ============================================================================
# checks.mk : the project's own sign-off checks
# ============================================================================

# Included by the Makefile after flow.mk. Each check writes to a folder of
# its own under CHECKS_OUT and fails when an input is missing.

CHECKS_OUT    ?= $(BUILD)/checks
FINAL_DB      ?= $(ECO_RESULTS)/6_final.odb
FINAL_DEF     ?= $(ECO_RESULTS)/6_final.def
FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v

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

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Timing checks of the project run once at each corner, in a session of its
# own. The SRAMs have one typical view, which both corners read.
CORNER_LIBS_SS := $(abspath $(SYNTH_LIBS))
CORNER_LIBS_FF := $(subst _SS_,_FF_,$(CORNER_LIBS_SS))
CHECK_SET_RC   := $(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl

# The final database is timed with its extracted parasitics, any other
# with the placement estimate, unless CHECK_SPEF names a file.
CHECK_SPEF ?=
spef_of     = $(or $(CHECK_SPEF),$(if $(filter $(FINAL_DB),$(1)),$(FINAL_SPEF)))

# Runs a Tcl check at SS and at FF. Arguments: script, database, output
# folder, name. Both corners always run, and either one failing fails it.
corner_checks = status=0; \
  for corner in SS FF; do \
    result=0; \
    CHECK_CORNER=$$corner CHECK_DB=$(abspath $(2)) CHECK_SDC=$(abspath $(SDC_FUNC)) CHECK_SET_RC=$(CHECK_SET_RC) \
    SET_RC=$(CHECK_SET_RC) CHECK_SPEF=$(call spef_of,$(2)) CHECK_REPORT=$(abspath $(3))/$$corner.rpt \
    CHECK_LIBS="$$( [ $$corner = SS ] && echo '$(CORNER_LIBS_SS)' || echo '$(CORNER_LIBS_FF)' )" \
      $(PNR_BATCH) $(1) > $(3)/$$corner.log 2>&1 || result=$$?; \
    grep -E '^(PASS|FAIL|limits:) ' $(3)/$$corner.log || true; \
    if [ $$result -ne 0 ]; then \
      grep -E '^(\[ERROR|Error)' $(3)/$$corner.log | head -n 5 || true; \
      echo "$(4): $$corner failed, log $(3)/$$corner.log"; status=1; \
    fi; \
  done; \
  exit $$status

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

CLOCK_TREE_DB ?= $(FINAL_DB)
CLOCK_OUT     := $(CHECKS_OUT)/clock_tree

.PHONY: check-clock-tree
check-clock-tree:
	@$(call need_inputs,$(CLOCK_TREE_DB) $(CORNER_LIBS_SS) $(CORNER_LIBS_FF) $(call spef_of,$(CLOCK_TREE_DB)),check-clock-tree)
	rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	@$(call corner_checks,checks/clock_tree.tcl,$(CLOCK_TREE_DB),$(CLOCK_OUT),check-clock-tree)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

SLVT_DEF ?= $(FINAL_DEF)

.PHONY: check-slvt
check-slvt:
	@$(call need_inputs,$(SLVT_DEF),check-slvt)
	python3 checks/slvt_share.py --def $(SLVT_DEF)

# ----------------------------------------------------------------------------
# Stall slack
# ----------------------------------------------------------------------------

STALL_DB  ?= $(FINAL_DB)
STALL_OUT := $(CHECKS_OUT)/stall

.PHONY: check-stall
check-stall:
	@$(call need_inputs,$(STALL_DB) $(CORNER_LIBS_SS) $(CORNER_LIBS_FF) $(call spef_of,$(STALL_DB)),check-stall)
	rm -rf $(STALL_OUT) && mkdir -p $(STALL_OUT)
	@$(call corner_checks,checks/stall_slack.tcl,$(STALL_DB),$(STALL_OUT),check-stall)

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

# Power is taken at TT, the nominal supply of the drop limit.
CORNER_LIBS_TT := $(subst _SS_,_TT_,$(CORNER_LIBS_SS))
IR_DB          ?= $(FINAL_DB)
# SRAM power in W for each master, the specification's figures
IR_MACRO_POWER ?= fakeram_256x64 0.004 fakeram_256x128 0.006
IR_OUT         := $(CHECKS_OUT)/ir

# Standard-cell activity comes from the workload run on the final netlist,
# one SAIF for each phase, from the CTRL write that starts it to its irq.
ACTIVITY_NETLIST ?= $(FINAL_NETLIST)
ACTIVITY_OUT     := $(CHECKS_OUT)/activity
ACTIVITY_PHASES  := select map match
ACTIVITY_STAMP   := $(ACTIVITY_OUT)/stamp
ACTIVITY_SAIF    := $(foreach phase,$(ACTIVITY_PHASES),$(phase)=$(abspath $(ACTIVITY_OUT))/$(phase).saif)
ACTIVITY_INPUTS  := $(ACTIVITY_NETLIST) checks/activity_window.sv $(TOOLS_DIR)/gate_sim.sh $(CELL_MODELS) design.json \
                    $(wildcard tb/*.sv) $(wildcard tests/cases/workload/*.hex)

.PHONY: activity check-ir
activity: $(ACTIVITY_STAMP)

$(ACTIVITY_STAMP): $(ACTIVITY_INPUTS)
	@$(call need_inputs,$^,activity)
	rm -rf $(ACTIVITY_OUT) && mkdir -p $(ACTIVITY_OUT)
	GATE_SIM_OUT=$(ACTIVITY_OUT) GATE_SIM_NETLIST=$(ACTIVITY_NETLIST) GATE_SIM_WINDOW=checks/activity_window.sv \
	  GATE_SIM_ACTIVITY="$(ACTIVITY_PHASES)" SIM_THREADS=$(THREADS) $(TOOLS_DIR)/gate_sim.sh workload
	touch $@

check-ir: $(ACTIVITY_STAMP)
	@$(call need_inputs,$(IR_DB) $(CORNER_LIBS_TT) $(call spef_of,$(IR_DB)),check-ir)
	rm -rf $(IR_OUT) && mkdir -p $(IR_OUT)
	@status=0; \
	 CHECK_DB=$(abspath $(IR_DB)) CHECK_SDC=$(abspath $(SDC_FUNC)) SET_RC=$(CHECK_SET_RC) \
	 CHECK_SPEF=$(call spef_of,$(IR_DB)) CHECK_LIBS="$(CORNER_LIBS_TT)" CHECK_OUT=$(abspath $(IR_OUT)) \
	 CHECK_SAIF="$(ACTIVITY_SAIF)" CHECK_MACRO_POWER="$(IR_MACRO_POWER)" \
	   $(PNR_BATCH) checks/ir_drop.tcl > $(IR_OUT)/ir.log 2>&1 || status=$$?; \
	 grep -E '^(PASS|FAIL|SENS|sources:) ' $(IR_OUT)/ir.log || true; \
	 if [ $$status -ne 0 ]; then \
	   grep -E '^(\[ERROR|Error)' $(IR_OUT)/ir.log | head -n 5 || true; \
	   echo "check-ir: failed, log $(IR_OUT)/ir.log"; exit 1; \
	 fi

# Drop maps of the last check-ir run, one picture for each activity case
.PHONY: ir-maps
ir-maps:
	@$(call need_inputs,$(IR_OUT)/outlines.csv $(IR_OUT)/VDD.vsrc $(IR_OUT)/VSS.vsrc,ir-maps)
	for case in uniform $(ACTIVITY_PHASES); do \
	  python3 checks/ir_map.py --voltages $(IR_OUT)/$$case.VDD.voltage.csv $(IR_OUT)/$$case.VSS.voltage.csv \
	    --sources $(IR_OUT)/VDD.vsrc $(IR_OUT)/VSS.vsrc --macros $(IR_OUT)/outlines.csv \
	    --title "$$case" --out $(IR_OUT)/$$case.png || exit 1; \
	  echo "ir-maps: $(IR_OUT)/$$case.png"; \
	done
