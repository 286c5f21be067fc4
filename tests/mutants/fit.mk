# ============================================================================
# fit.mk : formal attempts on the fit's surviving mutants
# ============================================================================

# Each job of tests/mutants/fit/prove.py must end as it is listed there: a
# proof as PASS, and its bad input as FAIL. A time-out or an undecided run
# fails the target.
MUTANT_FIT_DIR      ?= $(BUILD)/mutant_attempts_fit
MUTANT_FIT_TIMEOUT  ?= 900
MUTANT_FIT_PARALLEL ?= 4
MUTANT_FIT_JOBS     ?=

.PHONY: mutant-attempts-fit
mutant-attempts-fit:
	mkdir -p $(MUTANT_FIT_DIR)
	status=0; python3 tests/mutants/fit/prove.py $(MUTANT_FIT_JOBS) --build $(MUTANT_FIT_DIR) \
	  --timeout $(MUTANT_FIT_TIMEOUT) --parallel $(MUTANT_FIT_PARALLEL) > $(MUTANT_FIT_DIR)/summary.txt 2>&1 \
	  || status=$$?; cat $(MUTANT_FIT_DIR)/summary.txt; exit $$status
