# ============================================================================
# eco2.mk : ECO 2, MAP_DROP, metal only on the compact base's spares
# ============================================================================

# Included by the Makefile after compact.mk. The copy is ECO 1's (release
# sources with the patches of eco/stall_cycles) with the patches of
# eco/map_drop on top, synthesized by the release's script as the reference
# netlist. The layout is the compact base's final database with its spare
# cells rewired and the touched nets routed again; no cell changes.

ECO2_NAME    := eco2
ECO2_DIR     := $(BUILD)/$(ECO2_NAME)
ECO2_PATCHES := $(sort $(wildcard eco/map_drop/*.patch))
ECO2_CFG     := signoff/$(TOP)_compact_$(ECO2_NAME).toml

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ECO2_SRC        := $(ECO2_DIR)/src
ECO2_SRC_INPUTS := $(ECO1_PATCHES) $(ECO2_PATCHES) design.json flow/eco1/sources.py \
                   $(sort $(wildcard rtl/* tb/* tb/models/* model/*.py tests/cases/*/*))
ECO2_SRC_KEY    := $(call content_key,$(ECO2_SRC_INPUTS),$(ECO2_SRC))
ECO2_SRC_STAMP  := $(ECO2_SRC)/stamp.$(ECO2_SRC_KEY)

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC_STAMP)

$(ECO2_SRC_STAMP):
	@test -n "$(ECO2_PATCHES)" || { echo "eco2-sources: no patch in eco/map_drop"; exit 1; }
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	cp -r rtl tb model design.json $(ECO2_SRC)/
	cp -r tests/cases $(ECO2_SRC)/tests/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch -s < $$patch || { echo "eco2-sources: $$patch does not apply"; exit 1; }; \
	done
	python3 $(ECO2_SRC)/model/make_cases.py > $(ECO2_DIR)/make_cases.log 2>&1 \
	  || { tail -n 20 $(ECO2_DIR)/make_cases.log; exit 1; }
	python3 flow/eco1/sources.py --copy $(ECO2_SRC) --release-cases tests/cases
	touch $@

ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))' 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

.PHONY: eco2-synth
eco2-synth: $(ECO2_SRC_STAMP)
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR)

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The stage runs in the compact base's flow folder, in a flow variant of its
# own, with the base's variables; the rules below are entered through
# ECO2_MAKE.
ECO2_MAKE = $(COMPACT_MAKE) ECO2_DIR=$(ECO2_DIR)

ECO2_VARIANT := eco2
ECO2_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/$(ECO2_VARIANT)
ECO2_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(TOP)/$(ECO2_VARIANT)
ECO2_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(TOP)/$(ECO2_VARIANT)
ORFS_ECO2     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO2_VARIANT),$(ORFS))
ECO2_SPEF    := $(ECO2_RESULTS)/6_final.rcx.spef

# Settings of the stage: the ID before and after, and the spare masters by
# function, as the base's flow configuration names them
ECO2_ID_OLD  := 0x4C4F4D01
ECO2_ID_NEW  := 0x4C4F4D02
ECO2_MASTERS  = $(shell awk '/^export SPARE_MASTERS/ { on = 1 } on { line = $$0; sub(/^export SPARE_MASTERS *= */, "", line); \
                   sub(/\\$$/, "", line); printf "%s ", line; if ($$0 !~ /\\$$/) exit }' $(FLOW_CONFIG) | tr -s ' ')
# A net tapped by the patch takes its load, so the plan taps nets with at
# least this much setup slack in ps where it has the choice. The read
# multiplexer's address decodes have about 180 to 300 ps.
ECO2_SLACK_MIN := 150
ECO2_LIBS     = $(sort $(wildcard $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM/*_SS_*))

ECO2_KEY   = $(call content_key,flow/eco2/plan.py flow/eco2/slack.tcl flow/eco2/eco2.tcl flow/eco2/route.tcl \
               flow/eco2/splice.py flow/eco2/merge.tcl flow/eco_report.tcl flow/rcx.tcl,\
               $(FLOW_KEY_eco) $(RCX_VERSION) $(ECO2_ID_OLD) $(ECO2_ID_NEW) $(ECO2_MASTERS) $(ECO2_SLACK_MIN) \
               $(call section_key,flow/eco2.mk,ECO stage))
ECO2_STAMP = $(FLOW_STAMPS)/$(ECO2_NAME).$(ECO2_KEY)

.PHONY: eco2 eco2-stage
eco2: compact
	@$(ECO2_MAKE) eco2-stage

eco2-stage: $(ECO2_STAMP)

$(ECO2_STAMP): | $(call flow_stamp,eco)
	rm -f $(FLOW_STAMPS)/$(ECO2_NAME).* $(FLOW_STAMPS)/$(ECO2_NAME)_gds.*
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) && mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_eco.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_eco.sdc
	$(ORFS_ECO2) run RUN_SCRIPT=$(abspath flow/eco2/slack.tcl) RUN_LOG_NAME_STEM=6_0_slack \
	  ECO_SPEF=$(abspath $(FINAL_SPEF)) SLACK_FILE=$(abspath $(ECO2_REPORTS))/base_slack.txt
	@grep -q '^SCRIPT DONE' $(ECO2_LOGS)/6_0_slack.log || { echo "eco2: the base's slack was not written"; exit 1; }
	python3 flow/eco2/plan.py --netlist $(ECO_RESULTS)/6_final.v --def $(ECO_RESULTS)/6_final.def \
	  $(addprefix --lib ,$(ECO2_LIBS)) --id-old $(ECO2_ID_OLD) --id-new $(ECO2_ID_NEW) --masters "$(ECO2_MASTERS)" \
	  --slack $(ECO2_REPORTS)/base_slack.txt --slack-min $(ECO2_SLACK_MIN) \
	  --tcl $(ECO2_RESULTS)/patch.tcl --touched $(ECO2_RESULTS)/touched.txt --registers $(ECO2_RESULTS)/registers.txt \
	  --report $(ECO2_REPORTS)/plan.txt \
	  > $(ECO2_LOGS)/6_0_plan.log 2>&1 \
	  || { cat $(ECO2_LOGS)/6_0_plan.log; exit 1; }
	@tail -n 1 $(ECO2_LOGS)/6_0_plan.log
	$(ORFS_ECO2) run RUN_SCRIPT=$(abspath flow/eco2/eco2.tcl) RUN_LOG_NAME_STEM=6_0_eco2 \
	  ECO_PATCH=$(abspath $(ECO2_RESULTS))/patch.tcl
	@grep -E '^eco2: ' $(ECO2_LOGS)/6_0_eco2.log
	@grep -q '^SCRIPT DONE' $(ECO2_LOGS)/6_0_eco2.log || { echo "eco2: the script did not finish"; exit 1; }
	ROUTE_LEFS="$(FLOW_LEFS)" ROUTE_DEF=$(ECO2_RESULTS)/6_0_patched.def ROUTE_TOUCHED=$(ECO2_RESULTS)/touched.txt \
	  ROUTE_DRC=$(ECO2_REPORTS)/6_0_route_drc.rpt ROUTE_OUT=$(ECO2_RESULTS)/6_0_routed.def \
	  $(PNR_BATCH) flow/eco2/route.tcl > $(ECO2_LOGS)/6_0_route.log 2>&1 \
	  || { tail -n 20 $(ECO2_LOGS)/6_0_route.log; echo "eco2: the touched nets were not routed"; exit 1; }
	@grep -E '^eco2: |violations' $(ECO2_LOGS)/6_0_route.log | tail -n 4
	@grep -q '^SCRIPT DONE' $(ECO2_LOGS)/6_0_route.log || { echo "eco2: the routing session did not finish"; exit 1; }
	python3 flow/eco2/splice.py --patched $(ECO2_RESULTS)/6_0_patched.def --routed $(ECO2_RESULTS)/6_0_routed.def \
	  --touched $(ECO2_RESULTS)/touched.txt --out $(ECO2_RESULTS)/6_1_fill.def
	ROUTE_LEFS="$(FLOW_LEFS)" MERGE_DEF=$(ECO2_RESULTS)/6_1_fill.def MERGE_DB=$(ECO2_RESULTS)/6_1_fill.odb \
	  $(PNR_BATCH) flow/eco2/merge.tcl > $(ECO2_LOGS)/6_1_merge.log 2>&1 \
	  || { tail -n 20 $(ECO2_LOGS)/6_1_merge.log; echo "eco2: the spliced DEF was not read"; exit 1; }
	cp $(ECO2_RESULTS)/6_0_eco.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/6_0_eco.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ORFS_ECO2) do-6_report
	$(call flow_rcx,$(ECO2_RESULTS)/6_final.def,$(ECO2_SPEF),$(ECO2_LOGS)/6_final_rcx.log)
	$(ORFS_ECO2) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=6_eco_report \
	  ECO_SPEF=$(abspath $(ECO2_SPEF))
	@grep -E '^eco: ' $(ECO2_LOGS)/6_eco_report.log
	@grep -q '^SCRIPT DONE' $(ECO2_LOGS)/6_eco_report.log || { echo "eco2: the final report did not finish"; exit 1; }
	touch $@

ECO2_GDS_STAMP = $(FLOW_STAMPS)/$(ECO2_NAME)_gds.$(ECO2_KEY)

.PHONY: eco2-gds eco2-gds-stage
eco2-gds: eco2
	@$(ECO2_MAKE) eco2-gds-stage

eco2-gds-stage: $(ECO2_GDS_STAMP)

$(ECO2_GDS_STAMP): | $(ECO2_STAMP)
	rm -f $(FLOW_STAMPS)/$(ECO2_NAME)_gds.* $(ECO2_RESULTS)/6_final.gds
	$(ORFS_ECO2) do-gds
	@test -s $(ECO2_RESULTS)/6_final.gds || { echo "eco2-gds: $(ECO2_RESULTS)/6_final.gds was not written"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Checks and views of the ECO layout
# ----------------------------------------------------------------------------

# The base's checks with the ECO's layout, netlist and sources. The scan
# chains are the base's, whose stitch record stands in the base's log.
ECO2_LAYOUT_VARS = ECO_RESULTS=$(ECO2_RESULTS) ECO_LOGS=$(ECO2_LOGS) FINAL_SPEF=$(ECO2_SPEF) \
                   CHECKS_OUT=$(ECO2_DIR)/checks SCAN_RECORD=$(FLOW_LOGS)/3_3_place_gp.log \
                   PLACED_DEF=$(ECO2_RESULTS)/6_final.def \
                   VIEWS_DIR=$(ECO2_DIR)/views VIEWS_STAMP=$(ECO2_DIR)/views/stamp.$(ECO2_KEY) \
                   GDS_STAMP=$(ECO2_GDS_STAMP) SIGNOFF_CFG=$(ECO2_CFG)

ECO2_CHECKS := check-floorplan check-spares check-scan check-clock-tree check-slvt check-stall check-ir

.PHONY: eco2-checks eco2-checks-stage eco2-equivalence eco2-equivalence-stage eco2-views eco2-views-stage \
        eco2-views-readback eco2-views-readback-stage
eco2-checks: eco2 eco2-synth
	@$(ECO2_MAKE) eco2-checks-stage

eco2-checks-stage:
	status=0; \
	 for check in $(ECO2_CHECKS); do \
	   $(MAKE) --no-print-directory $$check $(ECO2_LAYOUT_VARS) || { echo "eco2-checks: $$check failed"; status=1; }; \
	 done; \
	 $(MAKE) --no-print-directory check-reset $(ECO2_LAYOUT_VARS) RTL_FILES="$(ECO2_RTL_FILES)" \
	   || { echo "eco2-checks: check-reset failed"; status=1; }; \
	 $(MAKE) --no-print-directory eco2-equivalence-stage || { echo "eco2-checks: eco2-equivalence failed"; status=1; }; \
	 exit $$status

# The ECO's final netlist against the patched RTL, with the hints of the
# copy's synthesis. The check reads a copy of the netlist in which the three
# spare flip-flops and the clock gates take the names that the copy's
# synthesis gives the same registers and gates (names.py), so that it pairs
# them; only instance names differ from the final netlist.
ECO2_EQUIV_DIR := $(ECO2_DIR)/equiv

eco2-equivalence: eco2 eco2-synth
	@$(ECO2_MAKE) eco2-equivalence-stage

eco2-equivalence-stage:
	rm -rf $(ECO2_EQUIV_DIR) && mkdir -p $(ECO2_EQUIV_DIR)
	printf '%s\n' $(abspath $(ECO2_RTL_FILES)) > $(ECO2_EQUIV_DIR)/rtl.f
	python3 flow/eco2/names.py --netlist $(ECO2_RESULTS)/6_final.v --reference $(ECO2_SYNTH_DIR)/$(TOP).v \
	  --registers $(ECO2_RESULTS)/registers.txt --out $(ECO2_EQUIV_DIR)/final_named.v
	$(call equiv_run,$(ECO2_EQUIV_DIR)/final,$(abspath $(ECO2_EQUIV_DIR)/final_named.v),$(abspath $(ECO2_SYNTH_DIR)/hints),$(abspath $(ECO2_EQUIV_DIR)/rtl.f))

eco2-views: eco2-gds
	@$(ECO2_MAKE) eco2-views-stage

eco2-views-stage:
	$(MAKE) --no-print-directory views $(ECO2_LAYOUT_VARS)

eco2-views-readback: eco2-views
	@$(ECO2_MAKE) eco2-views-readback-stage

eco2-views-readback-stage:
	$(MAKE) --no-print-directory views-readback $(ECO2_LAYOUT_VARS)

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

.PHONY: eco2-bench signoff-compact-eco2
eco2-bench: eco2-sources
	signoff run $(ECO2_CFG) --only lock,design,bench -j $(THREADS) --out $(ECO2_DIR)/signoff/bench

ECO2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# A passed run leaves a stamp keyed on its inputs, as the base's does. The
# stage's key comes from the base's variables.
ECO2_SIGNOFF_KEY   = $(call content_key,$(ECO2_CFG) $(COMPACT_LIMITS) signoff/$(TOP).limits.toml $(ECO2_SRC)/design.json \
                       $(ECO2_RTL_FILES) $(sort $(wildcard tb/*.sv tb/models/* tb/pending eco/stall_cycles/* eco/map_drop/* \
                       constraints/* checks/* flow/check_floorplan.py flow/eco2/*)),\
                       $(shell $(ECO2_MAKE) -s print-eco2-key) $(ECO2_SRC_KEY) $(shell signoff --version 2>&1) \
                       $(ECO2_SIGNOFF_FLAGS) $(ECO2_CHECKS))
ECO2_SIGNOFF_STAMP = $(BUILD)/signoff/stamps/eco2.$(ECO2_SIGNOFF_KEY)

.PHONY: print-eco2-key
print-eco2-key:
	@echo $(ECO2_KEY)

signoff-compact-eco2: eco2-gds eco2-views eco2-synth
	@if [ -f $(ECO2_SIGNOFF_STAMP) ]; then echo "signoff-compact-eco2: passed with these inputs, $$(cat $(ECO2_SIGNOFF_STAMP))"; exit 0; fi; \
	 status=0; \
	 $(call signoff_in_slot,$(ECO2_CFG) -j $(THREADS) --out $(ECO2_DIR)/signoff/full $(ECO2_SIGNOFF_FLAGS)) || status=1; \
	 $(MAKE) --no-print-directory eco2-checks || status=1; \
	 if [ $$status -eq 0 ]; then mkdir -p $(dir $(ECO2_SIGNOFF_STAMP)); date -u > $(ECO2_SIGNOFF_STAMP); fi; \
	 exit $$status
