# ============================================================================
# eco3.mk : ECO 3, start refusal, metal only on ECO 2's layout
# ============================================================================

# Included by the Makefile after eco2.mk. The copy is ECO 2's (release
# sources with the patches of eco/stall_cycles and eco/map_drop) with the
# patches of eco/start_refusal on top, synthesized by the release's script
# as the reference netlist. The layout is ECO 2's final database with more
# of the compact base's spare cells rewired; no cell changes.

ECO3_NAME    := eco3
ECO3_DIR     := $(BUILD)/$(ECO3_NAME)
ECO3_PATCHES := $(sort $(wildcard eco/start_refusal/*.patch))
ECO3_CFG     := signoff/$(TOP)_compact_$(ECO3_NAME).toml

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO3_SRC        := $(ECO3_DIR)/src
ECO3_SRC_INPUTS := $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) design.json flow/eco1/sources.py \
                   $(sort $(wildcard rtl/* tb/* tb/models/* model/*.py tests/cases/*/*))
ECO3_SRC_KEY    := $(call content_key,$(ECO3_SRC_INPUTS),$(ECO3_SRC))
ECO3_SRC_STAMP  := $(ECO3_SRC)/stamp.$(ECO3_SRC_KEY)

.PHONY: eco3-sources
eco3-sources: $(ECO3_SRC_STAMP)

$(ECO3_SRC_STAMP):
	@test -n "$(ECO3_PATCHES)" || { echo "eco3-sources: no patch in eco/start_refusal"; exit 1; }
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	cp -r rtl tb model design.json $(ECO3_SRC)/
	cp -r tests/cases $(ECO3_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	  patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch -s < $$patch || { echo "eco3-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO3_SRC)/model/make_cases.py > $(ECO3_DIR)/make_cases.log 2>&1 \
	  || { tail -n 20 $(ECO3_DIR)/make_cases.log; exit 1; }
	python3 flow/eco1/sources.py --copy $(ECO3_SRC) --release-cases tests/cases
	touch $@

ECO3_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO3_SRC)/design.json"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

.PHONY: eco3-synth
eco3-synth: $(ECO3_SRC_STAMP)
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO3_RTL_FILES)" SYNTH_DIR=$(ECO3_SYNTH_DIR)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The stage runs in the compact base's flow folder, in a flow variant of its
# own, with the base's variables, and starts from ECO 2's final database.
# The connection, routing, splice and merge steps are ECO 2's scripts, which
# take the plan's patch and list of touched nets as inputs.
ECO3_MAKE = $(COMPACT_MAKE) ECO3_DIR=$(ECO3_DIR)

ECO3_VARIANT := eco3
ECO3_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/$(ECO3_VARIANT)
ECO3_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(TOP)/$(ECO3_VARIANT)
ECO3_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(TOP)/$(ECO3_VARIANT)
ORFS_ECO3     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO3_VARIANT),$(ORFS))
ECO3_SPEF    := $(ECO3_RESULTS)/6_final.rcx.spef

# The ID before and after
ECO3_ID_OLD := 0x4C4F4D02
ECO3_ID_NEW := 0x4C4F4D03

# A tapped net takes the load of a spare's input and its wire, so the plan
# taps nets with at least this much setup slack in ps where it has the
# choice. The register block's nets are on lite_clk, with over 600 ps.
ECO3_SLACK_MIN := 150

ECO3_KEY   = $(call content_key,flow/eco3/plan.py flow/eco2/plan.py flow/eco2/slack.tcl flow/eco2/eco2.tcl \
               flow/eco2/route.tcl flow/eco2/splice.py flow/eco2/merge.tcl flow/eco_report.tcl flow/rcx.tcl,\
               $(ECO2_KEY) $(RCX_VERSION) $(ECO2_MASTERS) $(ECO3_ID_OLD) $(ECO3_ID_NEW) $(ECO3_SLACK_MIN) \
               $(call section_key,flow/eco3.mk,ECO stage))
ECO3_STAMP = $(FLOW_STAMPS)/$(ECO3_NAME).$(ECO3_KEY)

.PHONY: eco3 eco3-stage
eco3: eco2
	@$(ECO3_MAKE) eco3-stage

eco3-stage: $(ECO3_STAMP)

$(ECO3_STAMP): | $(ECO2_STAMP)
	rm -f $(FLOW_STAMPS)/$(ECO3_NAME).* $(FLOW_STAMPS)/$(ECO3_NAME)_gds.*
	rm -rf $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS) && mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_0_eco.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_0_eco.sdc
	$(ORFS_ECO3) run RUN_SCRIPT=$(abspath flow/eco2/slack.tcl) RUN_LOG_NAME_STEM=6_0_slack \
	  ECO_SPEF=$(abspath $(ECO2_SPEF)) SLACK_FILE=$(abspath $(ECO3_REPORTS))/eco2_slack.txt
	@grep -q '^SCRIPT DONE' $(ECO3_LOGS)/6_0_slack.log || { echo "eco3: ECO 2's slack was not written"; exit 1; }
	python3 flow/eco3/plan.py --netlist $(ECO2_RESULTS)/6_final.v --def $(ECO2_RESULTS)/6_final.def \
	  $(addprefix --lib ,$(ECO2_LIBS)) --id-old $(ECO3_ID_OLD) --id-new $(ECO3_ID_NEW) --masters "$(ECO2_MASTERS)" \
	  --slack $(ECO3_REPORTS)/eco2_slack.txt --slack-min $(ECO3_SLACK_MIN) \
	  --tcl $(ECO3_RESULTS)/patch.tcl --touched $(ECO3_RESULTS)/touched.txt --registers $(ECO3_RESULTS)/registers_new.txt \
	  --report $(ECO3_REPORTS)/plan.txt \
	  > $(ECO3_LOGS)/6_0_plan.log 2>&1 \
	  || { cat $(ECO3_LOGS)/6_0_plan.log; exit 1; }
	@tail -n 1 $(ECO3_LOGS)/6_0_plan.log
	cat $(ECO2_RESULTS)/registers.txt $(ECO3_RESULTS)/registers_new.txt > $(ECO3_RESULTS)/registers.txt
	$(ORFS_ECO3) run RUN_SCRIPT=$(abspath flow/eco2/eco2.tcl) RUN_LOG_NAME_STEM=6_0_eco3 \
	  ECO_PATCH=$(abspath $(ECO3_RESULTS))/patch.tcl
	@grep -E '^eco2: ' $(ECO3_LOGS)/6_0_eco3.log
	@grep -q '^SCRIPT DONE' $(ECO3_LOGS)/6_0_eco3.log || { echo "eco3: the script did not finish"; exit 1; }
	ROUTE_LEFS="$(FLOW_LEFS)" ROUTE_DEF=$(ECO3_RESULTS)/6_0_patched.def ROUTE_TOUCHED=$(ECO3_RESULTS)/touched.txt \
	  ROUTE_DRC=$(ECO3_REPORTS)/6_0_route_drc.rpt ROUTE_OUT=$(ECO3_RESULTS)/6_0_routed.def \
	  $(PNR_BATCH) flow/eco2/route.tcl > $(ECO3_LOGS)/6_0_route.log 2>&1 \
	  || { tail -n 20 $(ECO3_LOGS)/6_0_route.log; echo "eco3: the touched nets were not routed"; exit 1; }
	@grep -E '^eco2: |violations' $(ECO3_LOGS)/6_0_route.log | tail -n 4
	@grep -q '^SCRIPT DONE' $(ECO3_LOGS)/6_0_route.log || { echo "eco3: the routing session did not finish"; exit 1; }
	python3 flow/eco2/splice.py --patched $(ECO3_RESULTS)/6_0_patched.def --routed $(ECO3_RESULTS)/6_0_routed.def \
	  --touched $(ECO3_RESULTS)/touched.txt --out $(ECO3_RESULTS)/6_1_fill.def
	ROUTE_LEFS="$(FLOW_LEFS)" MERGE_DEF=$(ECO3_RESULTS)/6_1_fill.def MERGE_DB=$(ECO3_RESULTS)/6_1_fill.odb \
	  $(PNR_BATCH) flow/eco2/merge.tcl > $(ECO3_LOGS)/6_1_merge.log 2>&1 \
	  || { tail -n 20 $(ECO3_LOGS)/6_1_merge.log; echo "eco3: the spliced DEF was not read"; exit 1; }
	cp $(ECO3_RESULTS)/6_0_eco.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $(ECO3_RESULTS)/6_0_eco.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ORFS_ECO3) do-6_report
	$(call flow_rcx,$(ECO3_RESULTS)/6_final.def,$(ECO3_SPEF),$(ECO3_LOGS)/6_final_rcx.log)
	$(ORFS_ECO3) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=6_eco_report \
	  ECO_SPEF=$(abspath $(ECO3_SPEF))
	@grep -E '^eco: ' $(ECO3_LOGS)/6_eco_report.log
	@grep -q '^SCRIPT DONE' $(ECO3_LOGS)/6_eco_report.log || { echo "eco3: the final report did not finish"; exit 1; }
	touch $@

ECO3_GDS_STAMP = $(FLOW_STAMPS)/$(ECO3_NAME)_gds.$(ECO3_KEY)

.PHONY: eco3-gds eco3-gds-stage
eco3-gds: eco3
	@$(ECO3_MAKE) eco3-gds-stage

eco3-gds-stage: $(ECO3_GDS_STAMP)

$(ECO3_GDS_STAMP): | $(ECO3_STAMP)
	rm -f $(FLOW_STAMPS)/$(ECO3_NAME)_gds.* $(ECO3_RESULTS)/6_final.gds
	$(ORFS_ECO3) do-gds
	@test -s $(ECO3_RESULTS)/6_final.gds || { echo "eco3-gds: $(ECO3_RESULTS)/6_final.gds was not written"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Checks and views of the ECO layout
# ----------------------------------------------------------------------------

# The base's checks with the ECO's layout, netlist and sources. The scan
# chains are the base's, whose stitch record stands in the base's log.
ECO3_LAYOUT_VARS = ECO_RESULTS=$(ECO3_RESULTS) ECO_LOGS=$(ECO3_LOGS) FINAL_SPEF=$(ECO3_SPEF) \
                   CHECKS_OUT=$(ECO3_DIR)/checks SCAN_RECORD=$(FLOW_LOGS)/3_3_place_gp.log \
                   PLACED_DEF=$(ECO3_RESULTS)/6_final.def \
                   VIEWS_DIR=$(ECO3_DIR)/views VIEWS_STAMP=$(ECO3_DIR)/views/stamp.$(ECO3_KEY) \
                   GDS_STAMP=$(ECO3_GDS_STAMP) SIGNOFF_CFG=$(ECO3_CFG)

ECO3_CHECKS := check-floorplan check-spares check-scan check-clock-tree check-slvt check-stall check-ir

.PHONY: eco3-checks eco3-checks-stage eco3-equivalence eco3-equivalence-stage eco3-views eco3-views-stage \
        eco3-views-readback eco3-views-readback-stage
eco3-checks: eco3 eco3-synth
	@$(ECO3_MAKE) eco3-checks-stage

eco3-checks-stage:
	status=0; \
	 for check in $(ECO3_CHECKS); do \
	   $(MAKE) --no-print-directory $$check $(ECO3_LAYOUT_VARS) || { echo "eco3-checks: $$check failed"; status=1; }; \
	 done; \
	 $(MAKE) --no-print-directory check-reset $(ECO3_LAYOUT_VARS) RTL_FILES="$(ECO3_RTL_FILES)" \
	   || { echo "eco3-checks: check-reset failed"; status=1; }; \
	 $(MAKE) --no-print-directory eco3-equivalence-stage || { echo "eco3-checks: eco3-equivalence failed"; status=1; }; \
	 exit $$status

# The ECO's final netlist against the patched RTL, with the hints of the
# copy's synthesis. The check reads a copy of the netlist in which the spare
# flip-flops of ECO 2 and ECO 3 and the clock gates take the names that the
# copy's synthesis gives the same registers and gates (ECO 2's names.py), so
# that it pairs them; only instance names differ from the final netlist.
ECO3_EQUIV_DIR := $(ECO3_DIR)/equiv

eco3-equivalence: eco3 eco3-synth
	@$(ECO3_MAKE) eco3-equivalence-stage

eco3-equivalence-stage:
	rm -rf $(ECO3_EQUIV_DIR) && mkdir -p $(ECO3_EQUIV_DIR)
	printf '%s\n' $(abspath $(ECO3_RTL_FILES)) > $(ECO3_EQUIV_DIR)/rtl.f
	python3 flow/eco2/names.py --netlist $(ECO3_RESULTS)/6_final.v --reference $(ECO3_SYNTH_DIR)/$(TOP).v \
	  --registers $(ECO3_RESULTS)/registers.txt --out $(ECO3_EQUIV_DIR)/final_named.v
	$(call equiv_run,$(ECO3_EQUIV_DIR)/final,$(abspath $(ECO3_EQUIV_DIR)/final_named.v),$(abspath $(ECO3_SYNTH_DIR)/hints),$(abspath $(ECO3_EQUIV_DIR)/rtl.f))

eco3-views: eco3-gds
	@$(ECO3_MAKE) eco3-views-stage

eco3-views-stage:
	$(MAKE) --no-print-directory views $(ECO3_LAYOUT_VARS)

eco3-views-readback: eco3-views
	@$(ECO3_MAKE) eco3-views-readback-stage

eco3-views-readback-stage:
	$(MAKE) --no-print-directory views-readback $(ECO3_LAYOUT_VARS)

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco3-bench signoff-compact-eco3
eco3-bench: eco3-sources
	signoff run $(ECO3_CFG) --only lock,design,bench -j $(THREADS) --out $(ECO3_DIR)/signoff/bench

ECO3_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# A passed run leaves a stamp keyed on its inputs, as ECO 2's does. The
# stage's key comes from the base's variables.
ECO3_SIGNOFF_KEY   = $(call content_key,$(ECO3_CFG) $(COMPACT_LIMITS) signoff/$(TOP).limits.toml $(ECO3_SRC)/design.json \
                       $(ECO3_RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/* tb/pending eco/stall_cycles/* eco/map_drop/* eco/start_refusal/* \
                       constraints/* checks/* flow/check_floorplan.py flow/eco2/* flow/eco3/*)),\
                       $(shell $(ECO3_MAKE) -s print-eco3-key) $(ECO3_SRC_KEY) $(shell signoff --version 2>&1) \
                       $(ECO3_SIGNOFF_FLAGS) $(ECO3_CHECKS))
ECO3_SIGNOFF_STAMP = $(BUILD)/signoff/stamps/eco3.$(ECO3_SIGNOFF_KEY)

.PHONY: print-eco3-key
print-eco3-key:
	@echo $(ECO3_KEY)

signoff-compact-eco3: eco3-gds eco3-views eco3-synth
	@if [ -f $(ECO3_SIGNOFF_STAMP) ]; then echo "signoff-compact-eco3: passed with these inputs, $$(cat $(ECO3_SIGNOFF_STAMP))"; exit 0; fi; \
	 status=0; \
	 $(call signoff_in_slot,$(ECO3_CFG) -j $(THREADS) --out $(ECO3_DIR)/signoff/full $(ECO3_SIGNOFF_FLAGS)) || status=1; \
	 $(MAKE) --no-print-directory eco3-checks || status=1; \
	 if [ $$status -eq 0 ]; then mkdir -p $(dir $(ECO3_SIGNOFF_STAMP)); date -u > $(ECO3_SIGNOFF_STAMP); fi; \
	 exit $$status
