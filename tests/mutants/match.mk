# ============================================================================
# match.mk : induction proofs of mutants 91 and 108
# ============================================================================

# Each job reads the design's RTL, and the mutated module where it has one,
# into the open formal tools, and proves its claim by induction from a
# reset. A job named *_wrong must end in a counterexample from reset.
MUTANT_ATTEMPTS_DIR  ?= $(BUILD)/mutant_attempts
MUTANT_ATTEMPT_WALL  ?= 1200
MUTANT_ATTEMPT_JOBS  ?=

.PHONY: mutant-attempts-match
mutant-attempts-match:
	python3 tests/mutants/match/run_attempts.py --build $(MUTANT_ATTEMPTS_DIR) \
	  --wall $(MUTANT_ATTEMPT_WALL) $(MUTANT_ATTEMPT_JOBS)
