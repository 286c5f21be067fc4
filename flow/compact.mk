# ============================================================================
# compact.mk : the compact derivative, laid out anew in the smaller SoC slot
# ============================================================================

# Included by the Makefile after eco1.mk. The derivative is ECO 1's function
# (the patched copy of the release sources and its synthesized netlist, as
# eco1.mk builds them) laid out anew by the release's stage scripts, with
# the settings of its own flow configuration and a build folder of its own.
# Every target here calls the release's rules with the derivative's
# variables, so that the release's and the ECO's stages and keys stay as
# they are.

COMPACT_NAME   := compact
COMPACT_BUILD  := $(BUILD)/$(COMPACT_NAME)
COMPACT_CONFIG := flow/$(COMPACT_NAME)/config.mk
COMPACT_CFG    := signoff/$(TOP)_$(COMPACT_NAME).toml
COMPACT_LIMITS := signoff/$(TOP)_$(COMPACT_NAME).limits.toml

# Variables of the release's rules, with the derivative's values. The copy's
# RTL is read from its design.json, which eco1-sources writes.
COMPACT_VARS = BUILD=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_CONFIG) SIGNOFF_CFG=$(COMPACT_CFG) \
               SIGNOFF_LIMITS=$(COMPACT_LIMITS) SYNTH_DIR=$(ECO1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL_FILES)" \
               FLOW_PLACE_SCRIPTS="flow/spares.tcl flow/spares_stitch.tcl"
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS) FLOORPLAN_CHECK_SETTINGS="$(COMPACT_SPARE_LIMITS)"

# Limits of the spare items, in um: every standard cell within 20 um of a
# cluster, and each register-group cluster within 15 um of a lite_clk
# register (datasheet, spare cells)
COMPACT_SPARE_LIMITS := --setting SPARE_REACH=20 --setting SPARE_REGISTER_REACH=15

# The project's checks of the derivative's layout, as the release's
COMPACT_CHECKS ?= compact-outline check-floorplan check-spares check-scan check-reset check-clock-tree check-slvt check-stall \
                  check-ir equivalence-final

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

.PHONY: compact-outline compact-floorplan compact-place compact-cts compact-route compact-final compact \
        compact-gds compact-early compact-floorplan-check compact-spares-probes compact-placed-image \
        compact-routed-image
# The derivation of the outline from the SoC slot, held against the
# derivative's flow configuration
compact-outline:
	python3 flow/$(COMPACT_NAME)/outline.py --config $(COMPACT_CONFIG)

compact-floorplan: eco1-synth
	$(COMPACT_MAKE) floorplan
compact-place: eco1-synth
	$(COMPACT_MAKE) place
compact-cts: eco1-synth
	$(COMPACT_MAKE) cts
compact-route: eco1-synth
	$(COMPACT_MAKE) route
compact-final: eco1-synth
	$(COMPACT_MAKE) final
compact: eco1-synth
	$(COMPACT_MAKE) eco
compact-gds: eco1-synth
	$(COMPACT_MAKE) gds

# Checks of the placed database, which CI runs beside the release's
compact-floorplan-check: compact-place compact-outline
	$(COMPACT_MAKE) check-floorplan
compact-early: compact-place
	$(COMPACT_MAKE) early
compact-placed-image: compact-place
	$(COMPACT_MAKE) placed-image
compact-routed-image: compact
	$(COMPACT_MAKE) routed-image

# Bad copies of the placed DEF, which the spare items must fail
compact-spares-probes: compact-place
	$(COMPACT_MAKE) check-spares-probes

# ----------------------------------------------------------------------------
# Checks, views and sign-off
# ----------------------------------------------------------------------------

.PHONY: compact-checks compact-views compact-views-readback signoff-compact
compact-checks: compact
	status=0; \
	 for check in $(COMPACT_CHECKS); do \
	   case $$check in \
	     compact-*) $(MAKE) --no-print-directory $$check ;; \
	     *) $(COMPACT_MAKE) $$check ;; \
	   esac || { echo "compact-checks: $$check failed"; status=1; }; \
	 done; \
	 exit $$status

compact-views: compact-gds
	$(COMPACT_MAKE) views

compact-views-readback: compact-views
	$(COMPACT_MAKE) views-readback

# The whole run of the derivative: sign-off of its final layout, then the
# project's checks. COMPACT_SIGNOFF_FLAGS goes to the derivative's run alone.
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# A run whose sign-off and checks all passed leaves a stamp keyed on its
# inputs, the derivative's final layout among them, so that a later call runs
# it again only when one of them has changed. The layout's key comes from the
# derivative's own variables.
COMPACT_SIGNOFF_KEY   = $(call content_key,$(COMPACT_CFG) $(COMPACT_LIMITS) signoff/$(TOP).limits.toml $(ECO1_SRC)/design.json \
                          $(ECO1_RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/* tb/pending eco/stall_cycles/* constraints/* \
                          checks/* flow/check_floorplan.py flow/compact/*)),\
                          $(shell $(COMPACT_MAKE) -s print-eco-key) $(ECO1_SRC_KEY) $(shell signoff --version 2>&1) \
                          $(COMPACT_SIGNOFF_FLAGS) $(COMPACT_CHECKS))
COMPACT_SIGNOFF_STAMP = $(BUILD)/signoff/stamps/compact.$(COMPACT_SIGNOFF_KEY)

signoff-compact: compact-gds compact-views
	@if [ -f $(COMPACT_SIGNOFF_STAMP) ]; then echo "signoff-compact: passed with these inputs, $$(cat $(COMPACT_SIGNOFF_STAMP))"; exit 0; fi; \
	 status=0; \
	 $(call signoff_in_slot,$(COMPACT_CFG) -j $(THREADS) --out $(COMPACT_BUILD)/signoff/full $(COMPACT_SIGNOFF_FLAGS)) || status=1; \
	 $(MAKE) --no-print-directory compact-checks || status=1; \
	 if [ $$status -eq 0 ]; then mkdir -p $(dir $(COMPACT_SIGNOFF_STAMP)); date -u > $(COMPACT_SIGNOFF_STAMP); fi; \
	 exit $$status
