# ============================================================================
# flow.mk : layout stages of the block
# ============================================================================

# Included by the Makefile, which gives TOP, BUILD, THREADS, FLOW_HOME,
# PLATFORM, SYNTH_NETLIST, SYNTH_STAMP, SYNTH_KEY, SYNTH_LIBS, SDC_FUNC,
# SDC_SHIFT, SIGNOFF_CFG, content_key and the PNR_ settings of tools.mk.
# FLOW_PLACE_SCRIPTS names the placement scripts that a flow configuration
# adds to the release's (the compact base's spares), which key its placement
# stage; the release sets none.

# ----------------------------------------------------------------------------
# Flow command
# ----------------------------------------------------------------------------

FLOW_CONFIG  ?= flow/config.mk
FLOW_VARIANT := base
FLOW_WORK    := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(TOP)/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(TOP)/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_WORK)/stamps

# The flow takes any of its settings from the environment as well, so it
# runs in an environment of its own, which holds nothing but the path, the
# home and temporary folders and the locale. Its settings come from
# config.mk and from this file alone.
FLOW_ENV := env -i PATH="$(PATH)" HOME="$(HOME)" TMPDIR=/tmp LANG=C.UTF-8 LC_ALL=C.UTF-8

# Without -o on the synthesis results, the flow's make would redo every
# stage from synthesis on each call.
ORFS = $(FLOW_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
         DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) $(PNR_FLOW_VARS) \
         -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# Parasitics of a routed DEF, by OpenROAD's extractor, which sign-off also
# runs: the router's own extraction read about 11% more capacitance from the
# same rules, so slack on it missed sign-off's by about 11 ps at SS.
RCX_BATCH   := openroad -exit -no_init -no_splash -threads $(THREADS)
RCX_VERSION := $(shell openroad -version 2>&1)
flow_rcx     = RCX_LEFS="$(FLOW_LEFS)" RCX_DEF=$(abspath $(1)) RCX_SPEF=$(abspath $(2)) \
               RCX_RULES=$(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules \
               RCX_SET_RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
               $(RCX_BATCH) flow/rcx.tcl > $(3) 2>&1 || { tail -n 20 $(3); echo "rcx: $(1) was not extracted"; exit 1; }

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A stage's key covers its own scripts and the key of the stage before it,
# so an edit restarts the flow at the first stage that reads it. The flow
# reads every setting of config.mk at every stage (the floorplan's timing
# repair reads the repair settings, say), so the whole of config.mk keys the
# first stage. Of this file, the flow command and the stage rules count, so
# an edit of the checks below them reruns no stage.
section_key    = $(shell awk -v title='$(2)' \
                   '/^# -+$$/ && previous ~ /^# / && before ~ /^# -+$$/ { section = substr(previous, 3) } \
                    section == title { print } { before = previous; previous = $$0 }' $(1) \
                 | sha256sum | cut -c 1-16)
config_section = $(call section_key,$(FLOW_CONFIG),$(1))

# The flow's own scripts and the platform's settings count too, so that a
# changed installation restarts the layout.
FLOW_INSTALL_KEY   := $(call content_key,$(sort $(wildcard $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.mk \
                        $(FLOW_HOME)/platforms/$(PLATFORM)/*.mk $(FLOW_HOME)/platforms/$(PLATFORM)/*.tcl \
                        $(FLOW_HOME)/platforms/$(PLATFORM)/*.rules)),$(FLOW_HOME))

FLOW_KEY_netlist   := $(call content_key,$(FLOW_CONFIG),$(SYNTH_KEY) $(PNR_VERSION) $(FLOW_INSTALL_KEY) threads=$(THREADS) \
                        $(call section_key,flow/flow.mk,Flow command) $(call section_key,flow/flow.mk,Stages))
FLOW_KEY_floorplan := $(call content_key,flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
                        flow/scan_swap.tcl flow/route_layers.tcl $(SDC_FUNC) $(SDC_SHIFT),\
                        $(FLOW_KEY_netlist) $(call config_section,Floorplan))
FLOW_KEY_place     := $(call content_key,flow/scan_stitch.tcl tools/place_repair.tcl $(FLOW_PLACE_SCRIPTS),$(FLOW_KEY_floorplan) $(call config_section,Placement))
FLOW_KEY_cts       := $(call content_key,flow/cts_pre.tcl flow/cts_post.tcl tools/cts_trunk.tcl,$(FLOW_KEY_place) $(call config_section,Clock tree) \
                        $(call config_section,Timing repair))
FLOW_KEY_route     := $(call content_key,flow/grt_pre.tcl,$(FLOW_KEY_cts) $(call config_section,Routing))
FLOW_KEY_final     := $(call content_key,,$(FLOW_KEY_route) final)
FLOW_KEY_eco       := $(call content_key,flow/eco.tcl flow/eco_report.tcl flow/rcx.tcl flow/vt_recover.tcl tools/eco_repair.tcl,\
                        $(FLOW_KEY_final) $(RCX_VERSION) $(call config_section,ECO))

flow_stamp = $(FLOW_STAMPS)/$(1).$(FLOW_KEY_$(1))

# The last stage's key, for the sign-off stamps of configurations that call
# these rules with variables of their own
.PHONY: print-eco-key
print-eco-key:
	@echo $(FLOW_KEY_eco)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Stage results handed to other tools and checks
PLACED_DB      := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF     := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
FLOORPLAN_DEF  := $(FLOW_RESULTS)/2_floorplan.def

.PHONY: floorplan place cts route final eco gds
floorplan: $(call flow_stamp,floorplan)
place:     $(call flow_stamp,place)
cts:       $(call flow_stamp,cts)
route:     $(call flow_stamp,route)
final:     $(call flow_stamp,final)
eco:       $(call flow_stamp,eco)

# Every stage first takes back the stamps of its own and later stages.
flow_begin = mkdir -p $(FLOW_STAMPS) && rm -f $(foreach stage,$(1),$(FLOW_STAMPS)/$(stage).*)

# Writes a stage database out as DEF (and Verilog), which other tools read.
flow_export = { echo 'read_db $(abspath $(1)).odb'; echo 'write_def $(abspath $(1)).def'; \
                $(if $(2),echo 'write_verilog $(abspath $(1)).v';) } > $(1).export.tcl && \
              $(PNR_BATCH) $(1).export.tcl > $(FLOW_LOGS)/$(notdir $(1))_export.log 2>&1

$(call flow_stamp,netlist): | $(SYNTH_STAMP)
	$(call flow_begin,netlist floorplan place cts route final eco)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(call flow_stamp,floorplan): | $(call flow_stamp,netlist)
	$(call flow_begin,floorplan place cts route final eco)
	$(ORFS) do-floorplan
	$(call flow_export,$(FLOW_RESULTS)/2_floorplan)
	touch $@

# Placement runs through detailed placement, so that the placed design handed
# to sign-off and to the equivalence check is legal and carries its chains.
$(call flow_stamp,place): | $(call flow_stamp,floorplan)
	$(call flow_begin,place cts route final eco)
	$(ORFS) do-place
	$(call flow_export,$(FLOW_RESULTS)/3_place,netlist)
	$(MAKE) --no-print-directory check-placed
	touch $@

$(call flow_stamp,cts): | $(call flow_stamp,place)
	$(call flow_begin,cts route final eco)
	$(ORFS) do-cts
	touch $@

$(call flow_stamp,route): | $(call flow_stamp,cts)
	$(call flow_begin,route final eco)
	$(ORFS) do-route
	touch $@

$(call flow_stamp,final): | $(call flow_stamp,route)
	$(call flow_begin,final eco)
	$(ORFS) do-finish
	touch $@

# The ECO stage repairs what routing left on the final database, in a flow
# variant of its own, and that variant's final database, DEF, netlist and
# GDS are the block's results.
ECO_VARIANT := eco
ECO_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(TOP)/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/$(PLATFORM)/$(TOP)/$(ECO_VARIANT)
ORFS_ECO     = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

# Parasitics of the final layout as sign-off extracts them, which the
# project's own checks read. The flow's 6_final.spef is its router's own.
FINAL_SPEF  := $(ECO_RESULTS)/6_final.rcx.spef

$(call flow_stamp,eco): | $(call flow_stamp,final)
	$(call flow_begin,eco)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco.sdc
	$(call flow_rcx,$(FLOW_RESULTS)/6_final.def,$(ECO_RESULTS)/6_0_eco.spef,$(ECO_LOGS)/6_0_eco_rcx.log)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPEF=$(abspath $(ECO_RESULTS))/6_0_eco.spef ECO_RECOVER_TCL=$(abspath flow/vt_recover.tcl)
	@grep -E '^eco: ' $(ECO_LOGS)/6_0_eco.log
	@grep -q '^SCRIPT DONE' $(ECO_LOGS)/6_0_eco.log || { echo "eco: the script did not finish"; exit 1; }
	cp $(ECO_RESULTS)/6_0_eco.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_eco.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report
	$(call flow_rcx,$(ECO_RESULTS)/6_final.def,$(FINAL_SPEF),$(ECO_LOGS)/6_final_rcx.log)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=6_eco_report \
	  ECO_SPEF=$(abspath $(FINAL_SPEF))
	@grep -E '^eco: ' $(ECO_LOGS)/6_eco_report.log
	@grep -q '^SCRIPT DONE' $(ECO_LOGS)/6_eco_report.log || { echo "eco: the final report did not finish"; exit 1; }
	touch $@

# ----------------------------------------------------------------------------
# Placed design checks
# ----------------------------------------------------------------------------

# The placed design must show no unconstrained endpoint or other gap of the
# constraints, no constraint that matches nothing, no illegal macro and no
# unconnected supply. check_placed.tcl checks the database, and the flow's
# logs up to placement are searched for the messages of PNR_FAULTS.
.PHONY: check-placed
check-placed:
	mkdir -p $(FLOW_REPORTS)
	PLACED_DB=$(abspath $(PLACED_DB)) SDC_FILE=$(abspath $(SDC_FUNC)) LIB_FILES="$(abspath $(SYNTH_LIBS))" \
	  REPORTS_DIR=$(abspath $(FLOW_REPORTS)) SET_RC=$(FLOW_HOME)/platforms/$(PLATFORM)/setRC.tcl \
	  $(PNR_BATCH) flow/check_placed.tcl > $(FLOW_LOGS)/3_place_check.log 2>&1 \
	  || { cat $(FLOW_LOGS)/3_place_check.log; echo "check-placed: the placed design has faults"; exit 1; }
	@grep -E '^(constraints|timing|macros|supplies|flavours):' $(FLOW_LOGS)/3_place_check.log
	@logs=$$(ls $(FLOW_LOGS)/1_*.log $(FLOW_LOGS)/2_*.log $(FLOW_LOGS)/3_*.log 2>/dev/null || true); \
	 if [[ -z "$$logs" ]]; then echo "check-placed: no flow logs in $(FLOW_LOGS)"; exit 1; fi; \
	 if grep -HnE '$(strip $(PNR_FAULTS))' $$logs > $(FLOW_REPORTS)/flow_faults.txt; then \
	   cat $(FLOW_REPORTS)/flow_faults.txt; echo "check-placed: the flow logs show the faults above"; exit 1; \
	 fi; \
	 echo "check-placed: no faults in the placed design or in $$(echo $$logs | wc -w) flow logs"

# Floorplan, scan and spare targets, held against the placed DEF and the
# settings. FLOORPLAN_CHECK_SETTINGS gives limits that the flow settings do
# not hold (the spares' reach, from compact.mk).
FLOW_LEF_DIR  := $(FLOW_HOME)/platforms/$(PLATFORM)/lef
FLOW_LEFS     := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(FLOW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(FLOW_LEF_DIR)/fakeram_256x64.lef $(FLOW_LEF_DIR)/fakeram_256x128.lef

.PHONY: check-floorplan
check-floorplan: | $(call flow_stamp,place)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) $(FLOORPLAN_CHECK_SETTINGS) \
	  --config $(FLOW_CONFIG) --pdn flow/pdn.tcl $(addprefix --lef ,$(FLOW_LEFS)) \
	  --report $(FLOW_REPORTS)/check_floorplan.txt

# Spare cell items alone, on the routed DEF, where the spare flops hang on the
# clock tree. A flow configuration without spares fails it.
.PHONY: check-spares
check-spares: | $(call flow_stamp,eco)
	mkdir -p $(FLOW_REPORTS)
	python3 flow/check_floorplan.py --spares-only --def $(FINAL_DEF) --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_SETTINGS) \
	  $(addprefix --lef ,$(FLOW_LEFS)) --report $(FLOW_REPORTS)/check_spares.txt

# Early sign-off on the placed DEF, in a folder of its own because a run
# empties it.
.PHONY: early
early: | $(call flow_stamp,place)
	signoff run $(SIGNOFF_CFG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# Picture of the placed design
.PHONY: placed-image
placed-image: | $(call flow_stamp,place)
	mkdir -p $(FLOW_REPORTS)
	PLACED_DEF=$(abspath $(PLACED_DEF)) IMAGE=$(abspath $(FLOW_REPORTS))/placed.png LEF_FILES="$(FLOW_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/placed_image.tcl > $(FLOW_LOGS)/3_place_image.log 2>&1 \
	  || { tail -n 20 $(FLOW_LOGS)/3_place_image.log; exit 1; }
	@echo "placed-image: $(FLOW_REPORTS)/placed.png"

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

FINAL_DEF := $(ECO_RESULTS)/6_final.def
FINAL_GDS := $(ECO_RESULTS)/6_final.gds

# The GDS is merged from the final DEF and the cells' layouts with the
# platform's technology file and layer map. Its stamp follows the final
# stage, so the rules of the stages above stay as they are.
GDS_STAMP := $(FLOW_STAMPS)/gds.$(call content_key,,$(FLOW_KEY_eco) gds)

gds: $(GDS_STAMP)

$(GDS_STAMP): | $(call flow_stamp,eco)
	rm -f $(FLOW_STAMPS)/gds.* $(FINAL_GDS)
	$(ORFS_ECO) do-gds
	@test -s $(FINAL_GDS) || { echo "gds: $(FINAL_GDS) was not written"; exit 1; }
	touch $@

# Picture of the routed design, with the supply grid left out
.PHONY: routed-image
routed-image: | $(call flow_stamp,eco)
	mkdir -p $(FLOW_REPORTS)
	ROUTED_DEF=$(abspath $(FINAL_DEF)) IMAGE=$(abspath $(FLOW_REPORTS))/routed.png LEF_FILES="$(FLOW_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/routed_image.tcl > $(ECO_LOGS)/6_routed_image.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_routed_image.log; exit 1; }
	@echo "routed-image: $(FLOW_REPORTS)/routed.png"
