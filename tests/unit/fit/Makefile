# ============================================================================
# Makefile : fit and accumulator harness
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -euo pipefail -c

ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/unit/fit
SEED     ?= 1
PASSES   ?= 22
UNIT_SIM ?= $(ROOT)/tools/unit_sim.sh
VECTORS  := $(BUILD)/vectors

.PHONY: check lanes8 lanes4 selftest verilator vectors
.DEFAULT_GOAL := check

check: lanes8 lanes4 selftest

vectors:
	python3 make_fit_vectors.py --out $(VECTORS) --seed $(SEED) --passes $(PASSES)

# ----------------------------------------------------------------------------
# Runs at both lane counts
# ----------------------------------------------------------------------------

lanes8 lanes4: vectors
	cd $(ROOT) && $(UNIT_SIM) tests/unit/fit/files.f lom_fit_tb $(SEED) \
	  -G LANES=$(subst lanes,,$@) +vectors=$(VECTORS) | tee $(BUILD)/$@.log | grep -E 'FIGURE|BENCH'
	grep -q '^BENCH PASS' $(BUILD)/$@.log

# ----------------------------------------------------------------------------
# Self-test: a bad row, a bad sum and an early record must each fail
# ----------------------------------------------------------------------------

SELFTEST_FAULTS := corrupt-row corrupt-sum early

selftest:
	for fault in $(SELFTEST_FAULTS); do \
	  python3 make_fit_vectors.py --out $(BUILD)/bad_$$fault --seed $(SEED) --passes 1 --rounding 0 --$$fault 700 > /dev/null; \
	  if (cd $(ROOT) && $(UNIT_SIM) tests/unit/fit/files.f lom_fit_tb $(SEED) +vectors=$(BUILD)/bad_$$fault) \
	       > $(BUILD)/bad_$$fault.log 2>&1; then \
	    echo "SELFTEST FAIL: the harness passed with $$fault"; exit 1; \
	  fi; \
	  grep -m 1 -E 'BENCH ERROR|less than ISSUE' $(BUILD)/bad_$$fault.log; \
	done
	grep -q 'less than ISSUE' $(BUILD)/bad_early.log
	@echo "SELFTEST PASS"

# ----------------------------------------------------------------------------
# The same harness in Verilator, as the sign-off bench runs
# ----------------------------------------------------------------------------

verilator: vectors
	cd $(ROOT) && verilator --binary --timing -j 4 -Wno-fatal --top-module lom_fit_tb \
	  -f tests/unit/fit/files.f --Mdir $(BUILD)/verilator -o fit_tb > $(BUILD)/verilator_build.log
	cd $(ROOT) && $(BUILD)/verilator/fit_tb +vectors=$(VECTORS) | tee $(BUILD)/verilator.log | grep -E 'FIGURE|BENCH'
	grep -q '^BENCH PASS' $(BUILD)/verilator.log
