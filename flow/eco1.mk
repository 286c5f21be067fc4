# ============================================================================
# eco1.mk : ECO 1, STALL_CYCLES, on the routed release database
# ============================================================================

# Included by the Makefile after flow.mk, checks.mk and views.mk. The
# release's sources and scripts stay as they are; the patches of eco/ are
# applied to a copy of them under build/, which is synthesized with the
# release's own script and settings and patched into the release's final
# database.

ECO1_NAME    := eco1
ECO1_DIR     := $(BUILD)/$(ECO1_NAME)
ECO1_PATCHES := $(sort $(wildcard eco/stall_cycles/*.patch))
ECO1_CFG     := signoff/$(TOP)_$(ECO1_NAME).toml

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The copy holds what the patches touch and what the bench reads: rtl, tb,
# model, the cases and design.json. Its cases are made again by its own
# model, and its design.json names its own files from the project's root.
ECO1_SRC        := $(ECO1_DIR)/src
ECO1_SRC_INPUTS := $(ECO1_PATCHES) design.json flow/eco1/sources.py \
                   $(sort $(wildcard rtl/* tb/* tb/models/* model/*.py tests/cases/*/*))
ECO1_SRC_KEY    := $(call content_key,$(ECO1_SRC_INPUTS),$(ECO1_SRC))
ECO1_SRC_STAMP  := $(ECO1_SRC)/stamp.$(ECO1_SRC_KEY)

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC_STAMP)

$(ECO1_SRC_STAMP):
	@test -n "$(ECO1_PATCHES)" || { echo "eco1-sources: no patch in eco/stall_cycles"; exit 1; }
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model design.json $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch -s < $$patch || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO1_SRC)/model/make_cases.py > $(ECO1_DIR)/make_cases.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/make_cases.log; exit 1; }
	python3 flow/eco1/sources.py --copy $(ECO1_SRC) --release-cases tests/cases
	touch $@

ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The release's script, settings and libraries, on the copy's RTL. The
# stages below take the same variables with the copy's values.
ECO1_SYNTH_DIR   := $(ECO1_DIR)/synth
ECO1_SYNTH_VARS   = RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_DIR=$(ECO1_SYNTH_DIR)

.PHONY: eco1-synth
eco1-synth: $(ECO1_SRC_STAMP)
	$(MAKE) --no-print-directory synth $(ECO1_SYNTH_VARS)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The stage starts from the release's final database and its sign-off
# extraction, and writes a flow variant of its own.
ECO1_VARIANT := eco1
ECO1_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/$(ECO1_VARIANT)
ECO1_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(TOP)/$(ECO1_VARIANT)
ECO1_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(TOP)/$(ECO1_VARIANT)
ORFS_ECO1     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO1_VARIANT),$(ORFS))
ECO1_SPEF    := $(ECO1_RESULTS)/6_final.rcx.spef

# Settings of the stage
ECO1_ANCHOR        := u_control.pass_cycles*
ECO1_CLOCK         := clk
ECO1_RELEASE_GATES := *u_icg
ECO1_LEAF_SIZES    := BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# A driver ahead of a sharp leaf buffer delays it by about 18 ps at SS, in
# LVT, to bring the gated flops inside the release's clk spread.
ECO1_LEAF_DRIVER   := BUFx2_ASAP7_75t_L
ECO1_SCAN_BUFFER   := BUFx4_ASAP7_75t_L

# Slew at the gated flops' clock pins at SS, in ps: sign-off holds clock
# slew to 60 ps at TT, where the tree's slews are about three quarters of
# those at SS.
ECO1_CLOCK_SLEW    := 75
ECO1_ISOLATE_SLACK := 60
ECO1_ISOLATE_BUFFER := BUFx2_ASAP7_75t_L
ECO1_REPAIR_TCL    := tools/eco1_repair.tcl

# The ECO repairs hold below 5 ps at FF. At the release's 10 ps, repair put
# 2,121 hold buffers into release logic for one scan input at 9.4 ps, which
# the ECO's rerouting of its neighbours had moved.
ECO1_HOLD_MARGIN   := 5

# Setup is repaired to 10 ps on the extracted layout, because routing the
# repaired nets again took 6.3 ps of it (run eco1_f).
ECO1_SETUP_MARGIN  := 10

ECO1_SETTINGS = ECO_ANCHOR='$(ECO1_ANCHOR)' ECO_CLOCK=$(ECO1_CLOCK) ECO_RELEASE_GATES='$(ECO1_RELEASE_GATES)' \
                ECO_LEAF_BUFFER=$(firstword $(ECO1_LEAF_SIZES)) ECO_LEAF_SIZES='$(ECO1_LEAF_SIZES)' ECO_LEAF_DRIVER=$(ECO1_LEAF_DRIVER) ECO_CLOCK_SLEW=$(ECO1_CLOCK_SLEW) \
                ECO_SCAN_BUFFER=$(ECO1_SCAN_BUFFER) ECO_ISOLATE_SLACK=$(ECO1_ISOLATE_SLACK) \
                ECO_ISOLATE_BUFFER=$(ECO1_ISOLATE_BUFFER) ECO_REPAIR_TCL=$(abspath $(ECO1_REPAIR_TCL)) \
                ECO_FILL_TCL=$(abspath flow/eco1/fill.tcl) HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN) \
                ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN)

# The synthesis key of the copy, as the synth stage computes it
ECO1_SYNTH_KEY = $(call synth_key,$(ECO1_RTL_FILES))

ECO1_KEY   = $(call content_key,flow/eco1/eco1.tcl flow/eco1/fill.tcl flow/eco1/repair.tcl flow/eco1/cones.py $(ECO1_REPAIR_TCL) flow/eco_report.tcl flow/rcx.tcl,\
               $(FLOW_KEY_eco) $(ECO1_SYNTH_KEY) $(RCX_VERSION) $(ECO1_SETTINGS) $(call section_key,flow/eco1.mk,ECO stage))
ECO1_STAMP = $(FLOW_STAMPS)/$(ECO1_NAME).$(ECO1_KEY)

.PHONY: eco1
eco1: eco1-synth $(call flow_stamp,eco)
	@$(MAKE) --no-print-directory eco1-stage

.PHONY: eco1-stage
eco1-stage: $(ECO1_STAMP)

$(ECO1_STAMP):
	rm -f $(FLOW_STAMPS)/$(ECO1_NAME).* $(FLOW_STAMPS)/$(ECO1_NAME)_gds.*
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS) && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	python3 flow/eco1/cones.py --old $(SYNTH_NETLIST) --new $(ECO1_SYNTH_DIR)/$(TOP).v \
	  --tcl $(ECO1_RESULTS)/patch.tcl --summary $(ECO1_REPORTS)/patch.txt
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_eco.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_eco.sdc
	$(ORFS_ECO1) run RUN_SCRIPT=$(abspath flow/eco1/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 \
	  ECO_SPEF=$(abspath $(FINAL_SPEF)) ECO_PATCH=$(abspath $(ECO1_RESULTS))/patch.tcl $(ECO1_SETTINGS)
	@grep -E '^eco1: ' $(ECO1_LOGS)/6_0_eco1.log
	@grep -q '^SCRIPT DONE' $(ECO1_LOGS)/6_0_eco1.log || { echo "eco1: the script did not finish"; exit 1; }
	cp $(ECO1_RESULTS)/6_0_eco.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/6_0_eco.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS_ECO1) do-6_report
	$(call flow_rcx,$(ECO1_RESULTS)/6_final.def,$(ECO1_SPEF),$(ECO1_LOGS)/6_1_rcx.log)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_2_repair.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_2_repair.sdc
	$(ORFS_ECO1) run RUN_SCRIPT=$(abspath flow/eco1/repair.tcl) RUN_LOG_NAME_STEM=6_2_repair \
	  ECO_SPEF=$(abspath $(ECO1_SPEF)) ECO_ADDED=$(abspath $(ECO1_REPORTS))/eco1_added.txt $(ECO1_SETTINGS)
	@grep -E '^eco1: ' $(ECO1_LOGS)/6_2_repair.log
	@grep -q '^SCRIPT DONE' $(ECO1_LOGS)/6_2_repair.log || { echo "eco1: the repair did not finish"; exit 1; }
	$(ORFS_ECO1) do-6_report
	$(call flow_rcx,$(ECO1_RESULTS)/6_final.def,$(ECO1_SPEF),$(ECO1_LOGS)/6_final_rcx.log)
	$(ORFS_ECO1) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=6_eco_report \
	  ECO_SPEF=$(abspath $(ECO1_SPEF))
	@grep -E '^eco: ' $(ECO1_LOGS)/6_eco_report.log
	@grep -q '^SCRIPT DONE' $(ECO1_LOGS)/6_eco_report.log || { echo "eco1: the final report did not finish"; exit 1; }
	touch $@

ECO1_GDS_STAMP = $(FLOW_STAMPS)/$(ECO1_NAME)_gds.$(ECO1_KEY)

.PHONY: eco1-gds
eco1-gds: eco1
	@$(MAKE) --no-print-directory $(ECO1_GDS_STAMP)

$(ECO1_GDS_STAMP):
	rm -f $(FLOW_STAMPS)/$(ECO1_NAME)_gds.* $(ECO1_RESULTS)/6_final.gds
	$(ORFS_ECO1) do-gds
	@test -s $(ECO1_RESULTS)/6_final.gds || { echo "eco1-gds: $(ECO1_RESULTS)/6_final.gds was not written"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Checks and views of the ECO layout
# ----------------------------------------------------------------------------

# The project's checks and views, with the ECO's layout, netlist, record
# and sources in place of the release's. The copy's RTL is handed only to
# checks that build nothing, since the release's stage keys follow the RTL.
ECO1_LAYOUT_VARS = ECO_RESULTS=$(ECO1_RESULTS) ECO_LOGS=$(ECO1_LOGS) FINAL_SPEF=$(ECO1_SPEF) \
                   CHECKS_OUT=$(ECO1_DIR)/checks SCAN_RECORD=$(ECO1_LOGS)/6_0_eco1.log \
                   PLACED_DEF=$(ECO1_RESULTS)/6_final.def \
                   VIEWS_DIR=$(ECO1_DIR)/views VIEWS_STAMP=$(ECO1_DIR)/views/stamp.$(ECO1_KEY) \
                   GDS_STAMP=$(ECO1_GDS_STAMP) SIGNOFF_CFG=$(ECO1_CFG) \
                   SIGNOFF_LIMITS=signoff/$(TOP).limits.toml

ECO1_CHECKS := eco1-except check-floorplan check-scan check-clock-tree check-slvt check-stall check-ir

.PHONY: eco1-checks eco1-equivalence eco1-views eco1-views-readback
eco1-checks: eco1
	status=0; \
	 for check in $(ECO1_CHECKS); do \
	   $(MAKE) --no-print-directory $$check $(ECO1_LAYOUT_VARS) || { echo "eco1-checks: $$check failed"; status=1; }; \
	 done; \
	 $(MAKE) --no-print-directory check-reset $(ECO1_LAYOUT_VARS) RTL_FILES="$(ECO1_RTL_FILES)" \
	   || { echo "eco1-checks: check-reset failed"; status=1; }; \
	 $(MAKE) --no-print-directory eco1-equivalence || { echo "eco1-checks: eco1-equivalence failed"; status=1; }; \
	 exit $$status

# The ECO's final netlist against the patched RTL, with the hints of the
# copy's synthesis
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv

eco1-equivalence:
	rm -rf $(ECO1_EQUIV_DIR) && mkdir -p $(ECO1_EQUIV_DIR)
	printf '%s\n' $(abspath $(ECO1_RTL_FILES)) > $(ECO1_EQUIV_DIR)/rtl.f
	$(call equiv_run,$(ECO1_EQUIV_DIR)/final,$(abspath $(ECO1_RESULTS)/6_final.v),$(abspath $(ECO1_SYNTH_DIR)/hints),$(abspath $(ECO1_EQUIV_DIR)/rtl.f))

eco1-views: eco1-gds
	$(MAKE) --no-print-directory views $(ECO1_LAYOUT_VARS)

eco1-views-readback: eco1-views
	$(MAKE) --no-print-directory views-readback $(ECO1_LAYOUT_VARS)

# The frozen check's except list, written again from both layouts and held
# against the committed one
ECO1_EXCEPT    := signoff/$(TOP)_$(ECO1_NAME).except.toml
ECO1_START_DEF := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/eco/6_final.def

.PHONY: eco1-except
eco1-except:
	python3 flow/eco1/frozen_except.py --start $(ECO1_START_DEF) --final $(ECO1_RESULTS)/6_final.def \
	  --clock-leaf eco1_cell_clock_leaf --clock-cells 'eco1_cell_clock_*' --out $(ECO1_DIR)/frozen_except.toml
	@cmp -s $(ECO1_DIR)/frozen_except.toml $(ECO1_EXCEPT) \
	  || { diff $(ECO1_EXCEPT) $(ECO1_DIR)/frozen_except.toml | head -n 20; \
	       echo "eco1-except: $(ECO1_EXCEPT) differs from the layouts; copy $(ECO1_DIR)/frozen_except.toml over it"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# ECO1_SIGNOFF_FLAGS goes to the ECO's run alone, so that --record for it
# leaves the key of a passed release run as it was.
ECO1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

.PHONY: eco1-bench eco1-signoff
eco1-bench: eco1-sources
	signoff run $(ECO1_CFG) --only lock,design,bench -j $(THREADS) --out $(ECO1_DIR)/signoff/bench

# A run whose sign-off ended without failure (PASS, or OPEN on its listed
# rows) and whose checks all passed leaves a stamp keyed on its inputs, the
# open list among them, so a later call runs it again only when one of them
# has changed.
ECO1_SIGNOFF_KEY   = $(call content_key,$(ECO1_CFG) $(ECO1_EXCEPT) signoff/$(TOP).limits.toml $(ECO1_SRC)/design.json \
                       $(ECO1_RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/* tb/pending eco/stall_cycles/* constraints/* checks/*)),\
                       $(ECO1_KEY) $(ECO1_SRC_KEY) $(shell signoff --version 2>&1) $(ECO1_SIGNOFF_FLAGS) $(ECO1_CHECKS))
ECO1_SIGNOFF_STAMP = $(BUILD)/signoff/stamps/eco1.$(ECO1_SIGNOFF_KEY)

eco1-signoff: eco1-gds eco1-views
	@if [ -f $(ECO1_SIGNOFF_STAMP) ]; then echo "eco1-signoff: ended without failure with these inputs, $$(cat $(ECO1_SIGNOFF_STAMP))"; exit 0; fi; \
	 status=0; \
	 $(call signoff_in_slot,$(ECO1_CFG) -j $(THREADS) --out $(ECO1_DIR)/signoff/full $(ECO1_SIGNOFF_FLAGS)) || status=1; \
	 $(MAKE) --no-print-directory eco1-checks || status=1; \
	 if [ $$status -eq 0 ]; then mkdir -p $(dir $(ECO1_SIGNOFF_STAMP)); date -u > $(ECO1_SIGNOFF_STAMP); fi; \
	 exit $$status
