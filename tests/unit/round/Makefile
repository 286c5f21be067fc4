# ============================================================================
# Makefile : rounding and saturation unit harness
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -euo pipefail -c

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit/round
SEED     ?= 1
RANDOM   ?= 300000
UNIT_SIM ?= $(ROOT)/tools/unit_sim.sh
HERE     := tests/unit/round
RTL      := rtl/lom_round.sv

.PHONY: check run selftest verilator
.DEFAULT_GOAL := check

check: run selftest

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# The harness on the RTL
# ----------------------------------------------------------------------------

run: | $(BUILD)
	cd $(ROOT) && $(UNIT_SIM) $(HERE)/files.f lom_round_tb $(SEED) +random=$(RANDOM) \
	  | tee $(BUILD)/run.log | grep -E 'FIGURE|BENCH'
	grep -q '^BENCH PASS' $(BUILD)/run.log

# ----------------------------------------------------------------------------
# Self-test: each fault is one sed command on a copy of the RTL in $(BUILD),
# never on rtl/. The harness must run and report a mismatch on every copy.
# ----------------------------------------------------------------------------

SELFTEST_FAULTS := high-inverted ties-to-zero no-low-clamp high-off-by-one

FAULT_high-inverted   := 37s/if (signed_result > HIGH) begin/if (!(signed_result > HIGH)) begin/
FAULT_ties-to-zero    := 27s/(magnitude + (WIDE'(1) <<< (SHIFT - 1)))/(magnitude + (WIDE'(1) <<< (SHIFT - 1)) - 1)/
FAULT_no-low-clamp    := 39s/else if (signed_result < LOW) begin/else if (1'b0 \&\& signed_result < LOW) begin/
FAULT_high-off-by-one := 33s/(OUT_WIDTH - 1)) - 1;/(OUT_WIDTH - 1));/

selftest: $(addprefix selftest-,$(SELFTEST_FAULTS))
	@echo "SELFTEST PASS"

selftest-%: | $(BUILD)
	mkdir -p $(BUILD)/fault_$*
	sed "$(FAULT_$*)" $(ROOT)/$(RTL) > $(BUILD)/fault_$*/lom_round.sv
	if cmp -s $(ROOT)/$(RTL) $(BUILD)/fault_$*/lom_round.sv; then \
	  echo "SELFTEST FAIL: the fault $* changed nothing"; exit 1; \
	fi
	printf '%s\n' $(BUILD)/fault_$*/lom_round.sv $(HERE)/lom_round_tb.sv > $(BUILD)/fault_$*.f
	if (cd $(ROOT) && $(UNIT_SIM) $(BUILD)/fault_$*.f lom_round_tb $(SEED) +random=$(RANDOM)) \
	     > $(BUILD)/fault_$*.log 2>&1; then \
	  echo "SELFTEST FAIL: the harness passed with $*"; exit 1; \
	fi
	if ! grep -q '^BENCH ERROR' $(BUILD)/fault_$*.log; then \
	  echo "SELFTEST FAIL: the harness did not run with $* (see $(BUILD)/fault_$*.log)"; exit 1; \
	fi
	@echo "fault $*: $$(grep -m 1 '^MISMATCH' $(BUILD)/fault_$*.log)"
	@echo "fault $*: $$(grep -m 1 '^BENCH ERROR' $(BUILD)/fault_$*.log)"

# ----------------------------------------------------------------------------
# The same harness in Verilator, as the sign-off bench runs
# ----------------------------------------------------------------------------

verilator: | $(BUILD)
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-fatal --top-module lom_round_tb \
	  -f $(HERE)/files.f --Mdir $(BUILD)/verilator -o round_tb > $(BUILD)/verilator_build.log
	cd $(ROOT) && $(BUILD)/verilator/round_tb +verilator+seed+$(SEED) +random=$(RANDOM) \
	  | tee $(BUILD)/verilator.log | grep -E 'FIGURE|BENCH'
	grep -q '^BENCH PASS' $(BUILD)/verilator.log
