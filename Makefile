# ============================================================================
# Makefile : build stages of the Yangqin-LOM hard macro
# ============================================================================

SHELL         := bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS ?= 8

include tools/tools.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

design_field = $(shell python3 -c 'import json; value = json.load(open("design.json")).get("$(1)"); print(" ".join(value) if isinstance(value, list) else value)')

TOP       := $(call design_field,top)
RTL_FILES ?= $(call design_field,files)

# LANES comes from design.json's defines, else from the default of the RTL.
LANES ?= $(strip $(or \
  $(shell python3 -c 'import json; print((json.load(open("design.json")).get("defines") or {}).get("LANES", ""))'), \
  $(shell sed -nE 's/.*parameter +(int +)?LANES *= *([0-9]+).*/\2/p' rtl/$(TOP).sv 2>/dev/null | head -n 1)))

BUILD       := build
SIGNOFF_DIR := /opt/signoff
SIGNOFF_CFG := signoff/$(TOP).toml
SDC_FUNC    := constraints/func.sdc
SDC_SHIFT   := constraints/shift.sdc

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := asap7
LIB_DIR   := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM

# SS libraries with LVT first, then SLVT and RVT, and the SRAM views last
SYNTH_LIBS := $(strip $(foreach vt,LVT SLVT RVT, \
                $(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib)

# Modules read as black boxes, to try the scripts before the RTL is whole
BLACKBOX ?=

# ----------------------------------------------------------------------------
# Content keys
# ----------------------------------------------------------------------------

# A stage is redone when the key of its inputs changes: the contents of its
# files, its settings and the key of the stage before it. Each finished stage
# leaves a stamp named after its key, so file dates play no part.
content_key = $(shell { printf '%s\n' $(2); \
                        for file in $(1); do printf '%s\n' "$$file"; cat "$$file" 2>/dev/null || echo missing; done; \
                      } | sha256sum | cut -c 1-16)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TAG     := lanes$(LANES)$(if $(strip $(BLACKBOX)),_boxed)
SYNTH_DIR     := $(BUILD)/synth/$(SYNTH_TAG)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
synth_key      = $(call content_key,tools/tools.mk $(SYNTH_SCRIPT) $(1) $(SDC_FUNC) $(SIGNOFF_DIR)/sdc.tcl,\
                   $(SYNTH_VERSION) lanes=$(LANES) blackbox=$(BLACKBOX) rtl=$(1) libs=$(SYNTH_LIBS))
SYNTH_KEY     := $(call synth_key,$(RTL_FILES))
SYNTH_STAMP   := $(SYNTH_DIR)/stamp.$(SYNTH_KEY)

UNITS_DIR     := $(BUILD)/synth/$(SYNTH_TAG)_units
UNITS_STAMP   := $(UNITS_DIR)/stamp.$(SYNTH_KEY)

.PHONY: synth units
synth: $(SYNTH_STAMP)
	@cat $(SYNTH_DIR)/summary.txt

$(SYNTH_STAMP):
	$(if $(LANES),,$(error LANES is set neither in design.json nor in rtl/$(TOP).sv))
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/rtl.f
	@echo "synthesis of $(TOP) at LANES = $(LANES) into $(SYNTH_DIR)"
	$(call synth_run,$(SYNTH_DIR),$(SYNTH_DIR)/rtl.f,0) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(call synth_faults,$(SYNTH_DIR)/synth.log)
	awk '$$1 == "slvt_share" && $$2 > 0.25 { print "SLVT share " $$2 " is over 0.25"; bad = 1 } END { exit bad }' \
	  $(SYNTH_DIR)/summary.txt
	touch $@

# Cells of each unit of the top, from a run that keeps every unit as a module
units: $(UNITS_STAMP)
	@cat $(UNITS_DIR)/units.txt

$(UNITS_STAMP):
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(UNITS_DIR)/rtl.f
	$(call synth_run,$(UNITS_DIR),$(UNITS_DIR)/rtl.f,1) > $(UNITS_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(UNITS_DIR)/synth.log; exit 1; }
	$(call synth_faults,$(UNITS_DIR)/synth.log)
	awk '/^ *[A-Za-z][A-Za-z0-9_]* +[^ ]+ *\($$/ { \
	       name = $$2; sub(/^\\/, "", name); \
	       depth = split(name, part, "."); \
	       unit = depth > 1 ? part[1] : "(top)"; \
	       if (unit == "u_match" && depth > 2) { inner = part[2]; sub(/\[[0-9]+\]$$/, "", inner); unit = unit "." inner } \
	       count[unit]++; total++ } \
	     END { for (unit in count) printf "%-24s %8d\n", unit, count[unit] | "sort"; close("sort"); \
	           printf "%-24s %8d\n", "total", total }' $(UNITS_DIR)/$(TOP).v > $(UNITS_DIR)/units.txt
	touch $@

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

include flow/flow.mk

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_DIR    := $(BUILD)/equiv
EQUIV_KEY    := $(call content_key,$(EQUIV),$(EQUIV_VERSION) $(SYNTH_VERSION) wall=$(EQUIV_WALL))
EQUIV_PLACED := $(EQUIV_DIR)/placed/stamp.$(call content_key,,$(EQUIV_KEY) $(FLOW_KEY_place))
EQUIV_SYNTH  := $(EQUIV_DIR)/synth/stamp.$(call content_key,,$(EQUIV_KEY) $(SYNTH_KEY))
EQUIV_FINAL  := $(EQUIV_DIR)/final/stamp.$(call content_key,,$(EQUIV_KEY) $(FLOW_KEY_eco))

.PHONY: equivalence equivalence-synth equivalence-final
equivalence: $(EQUIV_PLACED)
equivalence-synth: $(EQUIV_SYNTH)
equivalence-final: $(EQUIV_FINAL)

$(EQUIV_PLACED): | $(call flow_stamp,place)
	mkdir -p $(EQUIV_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/rtl.f
	$(call equiv_run,$(EQUIV_DIR)/placed,$(abspath $(PLACED_NETLIST)),$(abspath $(SYNTH_DIR)/hints),$(abspath $(EQUIV_DIR)/rtl.f))
	touch $@

# The final netlist against the RTL, with every x of the RTL free, beside
# the sign-off rtl check.
$(EQUIV_FINAL): | $(call flow_stamp,eco)
	mkdir -p $(EQUIV_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/rtl.f
	$(call equiv_run,$(EQUIV_DIR)/final,$(abspath $(ECO_RESULTS)/6_final.v),$(abspath $(SYNTH_DIR)/hints),$(abspath $(EQUIV_DIR)/rtl.f))
	touch $@

$(EQUIV_SYNTH): | $(SYNTH_STAMP)
	mkdir -p $(EQUIV_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/rtl.f
	$(call equiv_run,$(EQUIV_DIR)/synth,$(abspath $(SYNTH_NETLIST)),$(abspath $(SYNTH_DIR)/hints),$(abspath $(EQUIV_DIR)/rtl.f))
	touch $@

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# A survivor of the sign-off mutant check is written into a copy of the RTL,
# which is proved equal to the synthesized netlist from a reset. With the
# netlist proved equal to the RTL (equivalence-synth), a pass shows that the
# mutant is equivalent. Mutant 107 is caught by the bench, and its proof
# must fail.
include tools/mutants.mk

MUTANTS_DIR    := $(BUILD)/mutants
MUTANT_NUMBERS ?= 9 18 22 91 108

.PHONY: mutant-proofs
mutant-proofs:
	status=0; \
	 for number in $(MUTANT_NUMBERS); do \
	   $(MAKE) --no-print-directory mutant-proof-$$number || { echo "mutant-proofs: mutant $$number not proved"; status=1; }; \
	 done; \
	 exit $$status

mutant-proof-%: | $(EQUIV_SYNTH)
	mkdir -p $(MUTANTS_DIR)
	python3 tests/mutants/survivors.py $* $(MUTANTS_DIR)/rtl$*
	$(call mutant_equiv_run,$(MUTANTS_DIR)/proof$*,$(abspath $(SYNTH_NETLIST)),$(abspath $(SYNTH_DIR)/hints),$(abspath $(MUTANTS_DIR)/rtl$*/rtl.f))

# A third attempt at the survivors proves the test plan's invariants by
# induction on the smallest units that hold them, and the units' outputs
# equal under them.
include tests/mutants/fit.mk
include tests/mutants/match.mk

# ----------------------------------------------------------------------------
# Gate simulation
# ----------------------------------------------------------------------------

GATESIM_DIR ?= $(BUILD)/gatesim

.PHONY: gatesim-dense
gatesim-dense: | $(SYNTH_STAMP)
	GATE_SIM_OUT=$(GATESIM_DIR) GATE_SIM_NETLIST=$(SYNTH_NETLIST) SIM_THREADS=$(THREADS) \
	  $(TOOLS_DIR)/gate_sim.sh dense

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each run has a folder of its own, because a run empties it first.
.PHONY: bench signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CFG) --only $(BENCH_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/bench

# The project's own checks of what the sign-off command does not measure.
# Every target named here must exist, so a check that is missing fails.
include checks/checks.mk
SIGNOFF_CHECKS ?= check-placed check-floorplan check-scan check-reset check-clock-tree check-slvt check-stall check-ir \
                  equivalence-final

# Hand-off views, written from the final layout before the run
include flow/views.mk

# ECO 1 on the routed release database
include flow/eco1.mk

# The compact derivative, laid out anew from ECO 1's synthesized copy
include flow/compact.mk

# ECO 2, metal only on the spare cells of the compact base
include flow/eco2.mk

# ECO 3, metal only on ECO 2's layout
include flow/eco3.mk

# The 1.2 GHz grade, laid out anew from release 1.6's function
include flow/fast.mk

# Runs of the sign-off rtl check on ECO 1, its parts and the release's draws
include tests/rtl_check/rtl_check.mk

# Bad spare layouts, which the floorplan check must fail
include tests/spares/spares.mk

# The whole run of each level: the release from its final layout, then the
# ECO on top of it, each with the sign-off command and the project's checks.
# All of them run, and the target fails if any of them failed. SIGNOFF_FLAGS
# goes to the sign-off command (--record writes runs/signoff.csv). A passed
# release run leaves a stamp keyed on its inputs, so a later call runs it
# again only when one of them has changed.
SIGNOFF_FLAGS ?=

# A whole sign-off run takes 10 GB and more with its jobs, and two of them
# beside the chains' checks were killed for memory, so runs of chains that
# go side by side wait for one of SIGNOFF_SLOTS slots, each a lock file. A
# run that was killed for memory fails like any other.
SIGNOFF_SLOTS    ?= 1
SIGNOFF_SLOT_DIR ?= $(abspath $(BUILD))/signoff/slots
signoff_in_slot   = mkdir -p $(SIGNOFF_SLOT_DIR); \
                    while :; do \
                      for slot in $$(seq 1 $(SIGNOFF_SLOTS)); do \
                        result=0; flock -n -E 200 $(SIGNOFF_SLOT_DIR)/slot.$$slot signoff run $(1) || result=$$?; \
                        [ $$result -ne 200 ] && break 2; \
                      done; \
                      sleep 20; \
                    done; \
                    [ $$result -eq 0 ]
RELEASE_SIGNOFF_KEY   := $(call content_key,$(SIGNOFF_CFG) $(SIGNOFF_LIMITS) design.json $(RTL_FILES) \
                           $(sort $(wildcard tb/*.sv tb/models/* tests/cases/*/* constraints/* checks/*)),\
                           $(FLOW_KEY_eco) $(VIEWS_KEY) $(shell signoff --version 2>&1) $(SIGNOFF_FLAGS) $(SIGNOFF_CHECKS))
RELEASE_SIGNOFF_STAMP := $(BUILD)/signoff/stamps/release.$(RELEASE_SIGNOFF_KEY)

.PHONY: signoff signoff-release check-digests
# The levels form chains that share no build folder: the release and ECO 1
# on its database, the compact base with ECO 2 and ECO 3 on its database,
# and the 1.2 GHz grade. The patched copies are synthesized first, since
# both chains read ECO 1's, and the chains then run side by side, each
# writing a log of its own.
SIGNOFF_CHAINS := release compact fast

signoff:
	mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory eco1-synth eco2-synth eco3-synth fast-synth
	status=0; pids=""; \
	 for chain in $(SIGNOFF_CHAINS); do \
	   $(MAKE) --no-print-directory signoff-chain-$$chain > $(BUILD)/signoff/chain_$$chain.log 2>&1 & pids="$$pids $$!"; \
	 done; \
	 for pid in $$pids; do wait $$pid || status=1; done; \
	 for chain in $(SIGNOFF_CHAINS); do \
	   echo "== chain $$chain"; grep -E 'SIGNOFF (PASS|OPEN|FAIL)|: OK$$|FAILED|failed|passed with these inputs|ended without failure' \
	     $(BUILD)/signoff/chain_$$chain.log || true; \
	 done; \
	 exit $$status

.PHONY: signoff-chain-release signoff-chain-compact signoff-chain-fast
signoff-chain-release:
	status=0; \
	 $(MAKE) --no-print-directory signoff-release || status=1; \
	 $(MAKE) --no-print-directory eco1-signoff || status=1; \
	 $(MAKE) --no-print-directory check-digests || status=1; \
	 exit $$status

signoff-chain-compact:
	status=0; \
	 $(MAKE) --no-print-directory signoff-compact || status=1; \
	 $(MAKE) --no-print-directory compact-check-digest || status=1; \
	 $(MAKE) --no-print-directory signoff-compact-eco2 || status=1; \
	 $(MAKE) --no-print-directory signoff-compact-eco3 || status=1; \
	 exit $$status

signoff-chain-fast:
	status=0; \
	 $(MAKE) --no-print-directory signoff-fast || status=1; \
	 $(MAKE) --no-print-directory fast-check-digest || status=1; \
	 exit $$status

# Release 1.1 and ECO 1 are rebuilt byte for byte: their final DEF must
# match the digests that their signed runs recorded.
RELEASE_DIGESTS := flow/release_digests.sha256

check-digests:
	@$(call need_inputs,$(RELEASE_DIGESTS),check-digests)
	cd $(BUILD) && grep -v -e '^#' -e ' compact/' -e ' fast/' $(abspath $(RELEASE_DIGESTS)) | sha256sum --check --strict -

# The compact base's final DEF, once it is built
.PHONY: compact-check-digest
compact-check-digest:
	@$(call need_inputs,$(RELEASE_DIGESTS),compact-check-digest)
	cd $(BUILD) && grep ' compact/' $(abspath $(RELEASE_DIGESTS)) | sha256sum --check --strict -

signoff-release: | $(GDS_STAMP) $(VIEWS_STAMP)
	@if [ -f $(RELEASE_SIGNOFF_STAMP) ]; then echo "signoff-release: passed with these inputs, $$(cat $(RELEASE_SIGNOFF_STAMP))"; exit 0; fi; \
	 status=0; \
	 $(call signoff_in_slot,$(SIGNOFF_CFG) -j $(THREADS) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS)) || status=1; \
	 for check in $(SIGNOFF_CHECKS); do \
	   $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	 done; \
	 if [ $$status -eq 0 ]; then mkdir -p $(dir $(RELEASE_SIGNOFF_STAMP)); date -u > $(RELEASE_SIGNOFF_STAMP); fi; \
	 exit $$status

.PHONY: ci
ci:
	bash .ci/run

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: help keys clean
help:
	@echo "targets: synth units floorplan place cts route final eco gds equivalence equivalence-synth equivalence-final mutant-proofs"
	@echo "         mutant-attempts-match mutant-attempts-fit"
	@echo "         bench early check-placed check-floorplan check-spares check-spares-probes placed-image routed-image"
	@echo "         views views-readback"
	@echo "         eco1-sources eco1-synth eco1 eco1-gds eco1-checks eco1-views eco1-views-readback eco1-bench eco1-signoff"
	@echo "         compact-place compact-floorplan-check compact-spares-probes compact-early compact compact-gds"
	@echo "         compact-checks compact-views"
	@echo "         compact-views-readback compact-routed-image signoff-compact check-digests rtl-check-runs"
	@echo "         eco2-sources eco2-synth eco2 eco2-gds eco2-checks eco2-equivalence eco2-views eco2-bench signoff-compact-eco2"
	@echo "         eco3-sources eco3-synth eco3 eco3-gds eco3-checks eco3-equivalence eco3-views eco3-bench signoff-compact-eco3"
	@echo "         fast-sources fast-synth fast-place fast-floorplan-check fast-spares-probes fast-early fast fast-gds"
	@echo "         fast-checks fast-views fast-views-readback fast-bench fast-placed-image fast-routed-image signoff-fast"
	@echo "         fast-check-digest"
	@echo "         signoff signoff-release ci keys clean"
	@echo "settings: LANES=$(LANES) THREADS=$(THREADS) TOP=$(TOP) BLACKBOX=$(BLACKBOX)"

keys:
	@printf '%-10s %s\n' synth $(SYNTH_KEY) netlist $(FLOW_KEY_netlist) floorplan $(FLOW_KEY_floorplan) \
	  place $(FLOW_KEY_place) cts $(FLOW_KEY_cts) route $(FLOW_KEY_route) final $(FLOW_KEY_final)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equiv $(BUILD)/signoff $(BUILD)/views $(BUILD)/eco1 $(BUILD)/compact $(BUILD)/rtl_check $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/fast
