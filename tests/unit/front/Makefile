# ============================================================================
# Makefile : front-end harness of yangqin_lom
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -euo pipefail -c

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit/front
UNIT_SIM  ?= $(ROOT)/tools/unit_sim.sh
FLOW_HOME ?= /opt/orfs/flow
SEED      ?= 1
HERE      := tests/unit/front
FILES     := $(BUILD)/files.f
KIT_RAMS  := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
             $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST   ?= $(ROOT)/build/synth/lanes8/yangqin_lom.v

# Runs: a name, then the plusargs of the run
define RUNS
select_sel_edges      +test=select +case=sel_edges +seed=1
select_sel_none       +test=select +case=sel_none +seed=2
select_random_small   +test=select +case=random_small +seed=3 +ready_low=50 +ready_burst=8
select_workload       +test=select +case=workload +seed=4 +limit_us=2000
lines                 +test=lines +seed=5
regs                  +test=regs +seed=6
core_reset            +test=core_reset +seed=7
lite_reset            +test=lite_reset +seed=8
lite_reset_end        +test=lite_reset_end +seed=12
map_early             +test=map_early +seed=9
pass_sel_edges        +test=pass +case=sel_edges +seed=10
pass_sel_lines3       +test=pass +case=sel_lines3 +seed=11
endef
export RUNS

.PHONY: check lint runs selftest verilator gates files
.DEFAULT_GOAL := check

check:
	$(MAKE) -k lint runs selftest

# The design's own file list, then the cell model, the SRAM models and the bench
files:
	mkdir -p $(BUILD)
	cd $(ROOT) && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(FILES)
	printf '%s\n' tb/models/icg_cell.sv $(HERE)/sram_models.sv $(HERE)/front_tb.sv >> $(FILES)

# ----------------------------------------------------------------------------
# Lint of the whole top with the kit's SRAM models
# ----------------------------------------------------------------------------

lint: files
	cd $(ROOT) && verilator --lint-only -Wall --top-module yangqin_lom $(HERE)/lint.vlt \
	  $$(grep '^rtl/' $(FILES)) tb/models/icg_cell.sv $(KIT_RAMS) > $(BUILD)/lint.log 2>&1 \
	  || { grep -E '^%(Warning|Error)' $(BUILD)/lint.log; echo "LINT FAIL"; exit 1; }
	@echo "LINT PASS"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

runs: files
	cd $(ROOT) && passed=0 && failed=0 && \
	while read -r name args; do \
	  log=$(BUILD)/$$name.log; \
	  if $(UNIT_SIM) $(FILES) front_tb $(SEED) $$args > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS  $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name"; grep -m 4 '^ERROR' $$log | sed 's/^/      /' || true; failed=$$((failed + 1)); \
	  fi; \
	done <<< "$$RUNS" && \
	echo "$$passed passed, $$failed failed" && (( failed == 0 ))

# ----------------------------------------------------------------------------
# Self-test: a wrong feature word and a wrong FEAT_COUNT must fail a run
# ----------------------------------------------------------------------------

selftest: files
	cd $(ROOT) && for fault in word count; do \
	  cases=$(BUILD)/bad_$$fault; rm -rf $$cases && mkdir -p $$cases && cp -r tests/cases/sel_edges $$cases/; \
	  if [[ $$fault == word ]]; then \
	    awk 'NR == 7 { last = substr($$0, 17, 1); $$0 = substr($$0, 1, 16) (last == "0" ? "1" : "0") } 1' \
	      tests/cases/sel_edges/features.hex > $$cases/sel_edges/features.hex; \
	  else \
	    sed -i '8s/.*/00000021/' $$cases/sel_edges/counts.hex; \
	  fi; \
	  if $(UNIT_SIM) $(FILES) front_tb $(SEED) +test=select +case=sel_edges +cases=$$cases \
	       > $$cases.log 2>&1 && grep -q '^BENCH PASS' $$cases.log; then \
	    echo "SELFTEST FAIL: the harness passed a wrong $$fault"; exit 1; \
	  fi; \
	  grep -m 1 '^ERROR' $$cases.log; \
	done
	@echo "SELFTEST PASS"

# ----------------------------------------------------------------------------
# The same runs in Verilator, as the sign-off bench runs
# ----------------------------------------------------------------------------

verilator: files
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module front_tb \
	  -f $(FILES) -Mdir $(BUILD)/verilator -o front_tb > $(BUILD)/verilator_build.log 2>&1
	cd $(ROOT) && passed=0 && failed=0 && \
	while read -r name args; do \
	  log=$(BUILD)/verilator_$$name.log; \
	  if $(BUILD)/verilator/front_tb $$args > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS  $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name"; grep -m 4 '^ERROR' $$log | sed 's/^/      /' || true; failed=$$((failed + 1)); \
	  fi; \
	done <<< "$$RUNS" && \
	echo "$$passed passed, $$failed failed" && (( failed == 0 ))

# ----------------------------------------------------------------------------
# The same runs on the synthesized netlist
# ----------------------------------------------------------------------------

# The kit has RVT cell models only. The LVT and SLVT cells of the netlist take
# copies with their names, made under the build folder.
gates:
	test -s $(NETLIST) || { echo "no netlist at $(NETLIST); run make synth first"; exit 1; }
	rm -rf $(BUILD)/cells && mkdir -p $(BUILD)/cells
	for model in $(KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v; do \
	  name=$$(basename $$model); cp $$model $(BUILD)/cells/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(BUILD)/cells/lvt_$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(BUILD)/cells/slvt_$$name; \
	done
	{ ls $(BUILD)/cells/*.v; echo $(NETLIST); printf '%s\n' $(HERE)/sram_models.sv $(HERE)/front_tb.sv; } \
	  > $(BUILD)/gates.f
	cd $(ROOT) && passed=0 && failed=0 && \
	while read -r name args; do \
	  log=$(BUILD)/gates_$$name.log; \
	  if $(UNIT_SIM) $(BUILD)/gates.f front_tb $(SEED) $$args > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	    echo "PASS  $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL  $$name"; grep -m 4 '^ERROR' $$log | sed 's/^/      /' || true; failed=$$((failed + 1)); \
	  fi; \
	done <<< "$$RUNS" && \
	echo "$$passed passed, $$failed failed" && (( failed == 0 ))
