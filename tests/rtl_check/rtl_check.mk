# ============================================================================
# rtl_check.mk : sign-off rtl check runs on ECO 1 and its parts
# ============================================================================

RTL_CHECK_DIR   := $(BUILD)/rtl_check
RTL_CHECK_CFG   := tests/rtl_check/rtl_check.toml
RTL_CHECK_JOBS  ?= 2
RTL_CHECK_SEEDS ?= default 2 3 4
RTL_CHECK_SNAP  ?= 20

# Every run keeps its own out folder, because a run empties it first. The
# summary fails where the run left no readable verdict.
rtl_check_summary = python3 tests/rtl_check/summary.py --run $(1) --out $(RTL_CHECK_DIR)/$(1) \
                      --log $(RTL_CHECK_DIR)/$(1).log --table $(RTL_CHECK_DIR)/$(1).txt

# Every run is watched, its check folder copied every $(3) seconds, else
# every RTL_CHECK_SNAP. The run's own status is not the target's: a FAIL
# verdict is a result.
rtl_check_timed = start=$$(date +%s); \
                  tests/rtl_check/snapshot.sh $(RTL_CHECK_DIR)/$(1)/rtl $(RTL_CHECK_DIR)/$(1)_snapshots \
                    $(or $(strip $(3)),$(RTL_CHECK_SNAP)) -- $(2) > $(RTL_CHECK_DIR)/$(1).log 2>&1 || true; \
                  echo "seconds $$(( $$(date +%s) - start ))" >> $(RTL_CHECK_DIR)/$(1).log; \
                  $(call rtl_check_summary,$(1))

rtl_check_signoff = signoff run $(RTL_CHECK_CFG) -D run=$(1) -D design=$(strip $(2)) -D synth=$(strip $(3)) \
                      -D def=$(strip $(4)) --only rtl -j $(RTL_CHECK_JOBS) --out $(RTL_CHECK_DIR)/$(1)

# Unplaced DEF of a netlist, as the final netlist of a check
rtl_check_def = FLOW_HOME=$(FLOW_HOME) NETLIST=$(1) TOP=$(TOP) DEF=$(2) \
                openroad -exit -no_init -no_splash -threads 1 tests/rtl_check/netlist_def.tcl > $(2).log 2>&1 \
                  || { tail -n 20 $(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Release draws
# ----------------------------------------------------------------------------

RTL_RELEASE_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/eco
RTL_RELEASE_FILES   := $(SYNTH_NETLIST) $(RTL_RELEASE_RESULTS)/6_final.def $(RTL_RELEASE_RESULTS)/6_final.gds
RTL_RELEASE_SNAP    := 2

# Final DEF of release 1.1 (run full_e)
RTL_RELEASE_SHA256  := eb7b6769db06bacc3fc6db9c0594ebb3b43c12d166c937e8030db3b873b800f4
rtl_release_run      = rtl_rel_$(if $(filter default,$(1)),default,seed$(1))

.PHONY: rtl-release-draws
rtl-release-draws:
	@for file in $(RTL_RELEASE_FILES); do \
	   test -s $$file || { echo "rtl-release-draws: $$file is missing; build or copy the release layout first"; exit 1; }; \
	 done
	mkdir -p $(RTL_CHECK_DIR)
	@echo "$(RTL_RELEASE_SHA256)  $(RTL_RELEASE_RESULTS)/6_final.def" | sha256sum --check --quiet \
	  || { echo "rtl-release-draws: the final DEF is not release 1.1's"; exit 1; }
	$(foreach seed,$(RTL_CHECK_SEEDS),\
	  $(call rtl_check_timed,$(call rtl_release_run,$(seed)),signoff run $(SIGNOFF_CFG) --only rtl \
	    $(if $(filter default,$(seed)),,--seed $(seed)) -j $(RTL_CHECK_JOBS) \
	    --out $(RTL_CHECK_DIR)/$(call rtl_release_run,$(seed)),$(RTL_RELEASE_SNAP));)

# ----------------------------------------------------------------------------
# Snapshots on ECO 1's synthesized netlist
# ----------------------------------------------------------------------------

# rtl_snap copies the folder every 20 s, as release 1.0's diagnosis did.
# rtl_snap_fine repeats it every second, to catch each proof step.
RTL_SNAP_DEF  := $(RTL_CHECK_DIR)/defs/eco1.def
RTL_SNAP_FINE := 1

.PHONY: rtl-snap rtl-snap-fine rtl-snap-def
rtl-snap-def: eco1-synth
	mkdir -p $(RTL_CHECK_DIR)/defs
	$(call rtl_check_def,$(ECO1_SYNTH_DIR)/$(TOP).v,$(RTL_SNAP_DEF))

rtl_snap_run = $(call rtl_check_timed,$(1),$(call rtl_check_signoff,$(1),$(ECO1_SRC)/design.json,\
                 $(ECO1_SYNTH_DIR)/$(TOP).v,$(RTL_SNAP_DEF)),$(2)); \
               python3 tests/rtl_check/open_points.py $(RTL_CHECK_DIR)/$(1)_snapshots | tee $(RTL_CHECK_DIR)/$(1)_points.txt

rtl-snap: rtl-snap-def
	$(call rtl_snap_run,rtl_snap)

rtl-snap-fine: rtl-snap-def
	$(call rtl_snap_run,rtl_snap_fine,$(RTL_SNAP_FINE))

# ----------------------------------------------------------------------------
# Parts of the patch, each alone on the release sources
# ----------------------------------------------------------------------------

# Each part is applied to its own copy of rtl/ and design.json, synthesized
# with the release's script and settings, and checked on an unplaced DEF.
RTL_PARTS     := counter mux copy
RTL_PARTS_DIR := $(RTL_CHECK_DIR)/parts

# The copy's files are read when the recipe runs, after the copy is made.
rtl_part_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))')

.PHONY: rtl-parts $(addprefix rtl-part-,$(RTL_PARTS)) rtl-release-synth
rtl-parts: $(addprefix rtl-part-,$(RTL_PARTS))

$(addprefix rtl-part-,$(RTL_PARTS)): rtl-part-%:
	rm -rf $(RTL_PARTS_DIR)/$* && mkdir -p $(RTL_PARTS_DIR)/$*/src
	cp -r rtl design.json $(RTL_PARTS_DIR)/$*/src/
	patch -p1 -d $(RTL_PARTS_DIR)/$*/src --no-backup-if-mismatch -s < tests/rtl_check/part_$*.patch
	python3 tests/rtl_check/design_copy.py $(RTL_PARTS_DIR)/$*/src
	$(MAKE) --no-print-directory synth RTL_FILES="$(call rtl_part_files,$(RTL_PARTS_DIR)/$*/src)" \
	  SYNTH_DIR=$(RTL_PARTS_DIR)/$*/synth
	$(call rtl_check_def,$(RTL_PARTS_DIR)/$*/synth/$(TOP).v,$(RTL_PARTS_DIR)/$*/netlist.def)
	$(call rtl_check_timed,rtl_part_$*,$(call rtl_check_signoff,rtl_part_$*,$(RTL_PARTS_DIR)/$*/src/design.json,\
	  $(RTL_PARTS_DIR)/$*/synth/$(TOP).v,$(RTL_PARTS_DIR)/$*/netlist.def))

# The release RTL through the same steps, as the control
rtl-release-synth:
	rm -rf $(RTL_PARTS_DIR)/release && mkdir -p $(RTL_PARTS_DIR)/release
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RTL_PARTS_DIR)/release/synth
	$(call rtl_check_def,$(RTL_PARTS_DIR)/release/synth/$(TOP).v,$(RTL_PARTS_DIR)/release/netlist.def)
	$(call rtl_check_timed,rtl_release_synth,$(call rtl_check_signoff,rtl_release_synth,design.json,\
	  $(RTL_PARTS_DIR)/release/synth/$(TOP).v,$(RTL_PARTS_DIR)/release/netlist.def),$(RTL_RELEASE_SNAP))

# ----------------------------------------------------------------------------
# All runs
# ----------------------------------------------------------------------------

.PHONY: rtl-check-runs
rtl-check-runs: rtl-release-draws rtl-snap rtl-snap-fine rtl-parts rtl-release-synth
	cat $(RTL_CHECK_DIR)/rtl_*.txt
