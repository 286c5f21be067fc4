# ============================================================================
# fast.mk : the 1.2 GHz grade, laid out anew in the release's outline
# ============================================================================

# Included by the Makefile after eco3.mk. The grade has release 1.4's
# function with ECO 3: the release sources with the patches of ECO 1, ECO 2
# and ECO 3, as eco3.mk copies them, plus the grade's own patch set for
# timing. It is
# synthesized apart and laid out by the release's stage scripts with the
# settings of its own flow configuration and a build folder of its own.

FAST_NAME    := fast
FAST_DIR     := $(BUILD)/$(FAST_NAME)
FAST_PATCHES := $(sort $(wildcard grades/$(FAST_NAME)/*.patch))
FAST_CONFIG  := flow/$(FAST_NAME)/config.mk
FAST_CFG     := signoff/$(TOP)_$(FAST_NAME).toml
FAST_LIMITS  := signoff/$(TOP)_$(FAST_NAME).limits.toml
FAST_SDC     := constraints/func_fast.sdc

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

FAST_SRC        := $(FAST_DIR)/src
FAST_SRC_INPUTS := $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(FAST_PATCHES) design.json flow/eco1/sources.py \
                   $(sort $(wildcard rtl/* tb/* tb/models/* model/*.py tests/cases/*/*))
FAST_SRC_KEY    := $(call content_key,$(FAST_SRC_INPUTS),$(FAST_SRC))
FAST_SRC_STAMP  := $(FAST_SRC)/stamp.$(FAST_SRC_KEY)

.PHONY: fast-sources
fast-sources: $(FAST_SRC_STAMP)

$(FAST_SRC_STAMP):
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)/tests
	cp -r rtl tb model design.json $(FAST_SRC)/
	cp -r tests/cases $(FAST_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(FAST_PATCHES); do \
	  patch -p1 -d $(FAST_SRC) --no-backup-if-mismatch -s < $$patch || { echo "fast-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 $(FAST_SRC)/model/make_cases.py > $(FAST_DIR)/make_cases.log 2>&1 \
	  || { tail -n 20 $(FAST_DIR)/make_cases.log; exit 1; }
	python3 flow/eco1/sources.py --copy $(FAST_SRC) --release-cases tests/cases
	touch $@

FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The release's script and libraries at the grade's periods
FAST_SYNTH_DIR := $(FAST_DIR)/synth

.PHONY: fast-synth
fast-synth: $(FAST_SRC_STAMP)
	$(MAKE) --no-print-directory synth RTL_FILES="$(FAST_RTL_FILES)" SYNTH_DIR=$(FAST_SYNTH_DIR) SDC_FUNC=$(FAST_SDC)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Variables of the release's rules, with the grade's values
FAST_VARS = BUILD=$(FAST_DIR) FLOW_CONFIG=$(FAST_CONFIG) SIGNOFF_CFG=$(FAST_CFG) SIGNOFF_LIMITS=$(FAST_LIMITS) \
            SYNTH_DIR=$(FAST_SYNTH_DIR) RTL_FILES="$(FAST_RTL_FILES)" SDC_FUNC=$(FAST_SDC) \
            FLOW_PLACE_SCRIPTS="flow/spares.tcl flow/spares_stitch.tcl flow/$(FAST_NAME)/place.tcl tools/fast_place_repair.tcl" \
            IR_MACRO_POWER="fakeram_256x64 0.004267 fakeram_256x128 0.0064" GATE_SIM_PERIOD=0.833333
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_VARS) FLOORPLAN_CHECK_SETTINGS="$(COMPACT_SPARE_LIMITS)"

.PHONY: fast-floorplan fast-place fast-cts fast-route fast-final fast fast-gds fast-early fast-floorplan-check \
        fast-spares-probes fast-placed-image fast-routed-image
fast-floorplan: fast-synth
	$(FAST_MAKE) floorplan
fast-place: fast-synth
	$(FAST_MAKE) place
fast-cts: fast-synth
	$(FAST_MAKE) cts
fast-route: fast-synth
	$(FAST_MAKE) route
fast-final: fast-synth
	$(FAST_MAKE) final
fast: fast-synth
	$(FAST_MAKE) eco
fast-gds: fast-synth
	$(FAST_MAKE) gds

# Checks of the placed database, which CI runs
fast-floorplan-check: fast-place
	$(FAST_MAKE) check-floorplan
fast-early: fast-place
	$(FAST_MAKE) early
fast-spares-probes: fast-place
	$(FAST_MAKE) check-spares-probes
fast-placed-image: fast-place
	$(FAST_MAKE) placed-image
fast-routed-image: fast
	$(FAST_MAKE) routed-image

# Failing endpoints by unit and path group, and the port groups, of the
# placed database (ideal clocks) and of the clock tree's (propagated)
FAST_TRIAL_OUT = $(BUILD)/trial

.PHONY: fast-trial fast-trial-stage
fast-trial: fast-cts
	$(FAST_MAKE) fast-trial-stage

fast-trial-stage:
	mkdir -p $(FAST_TRIAL_OUT)
	for stage in 3_place:0 4_cts:1; do \
	  TRIAL_DB=$(abspath $(FLOW_RESULTS))/$${stage%:*}.odb TRIAL_PROPAGATED=$${stage#*:} \
	  TRIAL_LIBS="$(abspath $(SYNTH_LIBS))" TRIAL_SDC=$(abspath $(SDC_FUNC)) \
	  SET_RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl TRIAL_PORT_SLACK=$(abspath flow/views/port_slack.tcl) \
	    $(PNR_BATCH) flow/$(FAST_NAME)/trial.tcl > $(FAST_TRIAL_OUT)/$${stage%:*}.log 2>&1 || exit 1; \
	  grep -q '^TRIAL DONE' $(FAST_TRIAL_OUT)/$${stage%:*}.log || { echo "fast-trial: $${stage%:*} unfinished"; exit 1; }; \
	  echo "== $${stage%:*}"; sed -n '/^unit /,/^TRIAL DONE/p' $(FAST_TRIAL_OUT)/$${stage%:*}.log; \
	done

# ----------------------------------------------------------------------------
# Checks, views and sign-off
# ----------------------------------------------------------------------------

# The project's checks of the grade's layout, as the compact base's
FAST_CHECKS ?= check-floorplan check-spares check-scan check-reset check-clock-tree check-slvt check-stall check-ir \
               equivalence-final

.PHONY: fast-checks fast-views fast-views-readback fast-bench fast-check-digest signoff-fast print-fast-key
fast-checks: fast
	status=0; \
	 for check in $(FAST_CHECKS); do \
	   $(FAST_MAKE) $$check || { echo "fast-checks: $$check failed"; status=1; }; \
	 done; \
	 exit $$status

fast-views: fast-gds
	$(FAST_MAKE) views

fast-views-readback: fast-views
	$(FAST_MAKE) views-readback

fast-bench: fast-sources
	signoff run $(FAST_CFG) --only lock,design,bench -j $(THREADS) --out $(FAST_DIR)/signoff/bench

# The grade's final DEF, once its layout is fixed
fast-check-digest:
	@$(call need_inputs,$(RELEASE_DIGESTS),fast-check-digest)
	cd $(BUILD) && grep ' fast/' $(abspath $(RELEASE_DIGESTS)) | sha256sum --check --strict -

print-fast-key:
	@echo $(FLOW_KEY_eco)

# The whole run of the grade: sign-off of its final layout, then the
# project's checks. A passed run leaves a stamp keyed on its inputs.
FAST_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
FAST_SIGNOFF_KEY   = $(call content_key,$(FAST_CFG) $(FAST_LIMITS) $(FAST_SDC) $(FAST_SRC)/design.json $(FAST_RTL_FILES) \
                       $(sort $(wildcard tb/*.sv tb/models/* tb/pending eco/stall_cycles/* eco/map_drop/* grades/$(FAST_NAME)/* \
                       constraints/* checks/* flow/check_floorplan.py flow/$(FAST_NAME)/*)),\
                       $(shell $(FAST_MAKE) -s print-fast-key) $(FAST_SRC_KEY) $(shell signoff --version 2>&1) \
                       $(FAST_SIGNOFF_FLAGS) $(FAST_CHECKS))
FAST_SIGNOFF_STAMP = $(BUILD)/signoff/stamps/fast.$(FAST_SIGNOFF_KEY)

signoff-fast: fast-gds fast-views
	@if [ -f $(FAST_SIGNOFF_STAMP) ]; then echo "signoff-fast: passed with these inputs, $$(cat $(FAST_SIGNOFF_STAMP))"; exit 0; fi; \
	 status=0; \
	 $(call signoff_in_slot,$(FAST_CFG) -j $(THREADS) --out $(FAST_DIR)/signoff/full $(FAST_SIGNOFF_FLAGS)) || status=1; \
	 $(MAKE) --no-print-directory fast-checks || status=1; \
	 if [ $$status -eq 0 ]; then mkdir -p $(dir $(FAST_SIGNOFF_STAMP)); date -u > $(FAST_SIGNOFF_STAMP); fi; \
	 exit $$status
