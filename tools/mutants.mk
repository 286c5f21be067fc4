# ============================================================================
# mutants.mk : equivalence proofs of mutated RTL copies
# ============================================================================

# Kept apart from tools.mk, whose contents are part of the synthesis and
# layout keys.

# A mutated copy of the RTL as the reference, against the design's netlist,
# compared from a reset of both domains
MUTANT_WALL ?= 600

mutant_equiv_run = EQUIV_MODE=reset EQUIV_RESET_CYCLES=4 \
                   EQUIV_WORK=$(1) EQUIV_NETLIST=$(2) EQUIV_HINTS=$(3) EQUIV_FILES=$(4) EQUIV_TOP=$(TOP) \
                   EQUIV_LANES=$(LANES) EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(MUTANT_WALL) \
                   $(EQUIV)
