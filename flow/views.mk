# ============================================================================
# views.mk : hand-off views of the block and their read-back
# ============================================================================

# Included by the Makefile after checks.mk, which gives CORNER_LIBS_SS and
# CORNER_LIBS_FF. Every view is written from the final ECO database.

VIEWS_DIR     := $(BUILD)/views
# The router's own timer settings for the models stand with the tool files.
VIEWS_TIMER   := tools/views_timer.tcl
VIEWS_SCRIPTS := flow/views/timing.tcl flow/views/abstract.tcl flow/views/constraints.tcl \
                 flow/views/model_area.py $(VIEWS_TIMER)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_KEY   := $(call content_key,$(VIEWS_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_DIR)/sdc.tcl,\
                 $(FLOW_KEY_eco) $(PNR_VERSION) $(call section_key,flow/views.mk,Views))
VIEWS_STAMP := $(VIEWS_DIR)/stamp.$(VIEWS_KEY)

views_env = VIEWS_TOP=$(TOP) VIEWS_DB=$(abspath $(ECO_RESULTS)/6_final.odb) VIEWS_OUT=$(abspath $(VIEWS_DIR)) \
            VIEWS_SPEF=$(abspath $(FINAL_SPEF)) VIEWS_TIMER=$(abspath $(VIEWS_TIMER))

# Runs one session and keeps its log. Arguments: script, log name, settings.
views_run = $(views_env) $(3) $(PNR_BATCH) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
              || { tail -n 20 $(VIEWS_DIR)/logs/$(2).log; echo "views: $(2) failed"; exit 1; }; \
            grep -E '^views: ' $(VIEWS_DIR)/logs/$(2).log

.PHONY: views
views: $(VIEWS_STAMP)

# Each corner and mode has a session of its own, because with several
# corners loaded the FF model takes the SS clock-to-output delays.
$(VIEWS_STAMP): | $(GDS_STAMP)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@$(call views_run,flow/views/timing.tcl,func_ss,VIEWS_CORNER=ss VIEWS_MODE=func \
	   VIEWS_SDC=$(abspath $(SDC_FUNC)) VIEWS_LIBS="$(CORNER_LIBS_SS)")
	@$(call views_run,flow/views/timing.tcl,func_ff,VIEWS_CORNER=ff VIEWS_MODE=func \
	   VIEWS_SDC=$(abspath $(SDC_FUNC)) VIEWS_LIBS="$(CORNER_LIBS_FF)")
	@$(call views_run,flow/views/timing.tcl,shift_ss,VIEWS_CORNER=ss VIEWS_MODE=shift \
	   VIEWS_SDC=$(abspath $(SDC_SHIFT)) VIEWS_LIBS="$(CORNER_LIBS_SS)")
	@$(call views_run,flow/views/timing.tcl,shift_ff,VIEWS_CORNER=ff VIEWS_MODE=shift \
	   VIEWS_SDC=$(abspath $(SDC_SHIFT)) VIEWS_LIBS="$(CORNER_LIBS_FF)")
	@$(call views_run,flow/views/constraints.tcl,sdc_func,VIEWS_MODE=func VIEWS_SDC=$(abspath $(SDC_FUNC)) \
	   VIEWS_LIBS_SS="$(CORNER_LIBS_SS)" VIEWS_LIBS_FF="$(CORNER_LIBS_FF)")
	@$(call views_run,flow/views/constraints.tcl,sdc_shift,VIEWS_MODE=shift VIEWS_SDC=$(abspath $(SDC_SHIFT)) \
	   VIEWS_LIBS_SS="$(CORNER_LIBS_SS)" VIEWS_LIBS_FF="$(CORNER_LIBS_FF)")
	@$(call views_run,flow/views/abstract.tcl,lef,)
	python3 flow/views/model_area.py --lef $(VIEWS_DIR)/$(TOP).lef --cell $(TOP) \
	  $(foreach run,func_ss func_ff shift_ss shift_ff,$(VIEWS_DIR)/$(TOP)_$(run).lib)
	cp $(ECO_RESULTS)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	@ls -l $(VIEWS_DIR) | grep -E '\.(gds|lef|lib|v|spef|sdc)$$'
	touch $@

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read once by the program that consumes it: the LEF against
# the final DEF, the GDS by KLayout against the netlist and the DEF, the
# netlist, SPEF and SDC flat in sta, and the LEF and Liberty as a black box
# in a test top in OpenROAD. Not part of CI or of make signoff.
READBACK_DIR       := $(VIEWS_DIR)/readback
READBACK_RUNS      := func_ss func_ff shift_ss shift_ff
READBACK_LEFS      := $(FLOW_LEF_DIR)/asap7_tech_1x_201209.lef $(FLOW_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
READBACK_DRIVER_ss := $(filter %_INVBUF_LVT_SS_nldm_220122.lib.gz,$(CORNER_LIBS_SS))
READBACK_DRIVER_ff := $(filter %_INVBUF_LVT_FF_nldm_220122.lib.gz,$(CORNER_LIBS_FF))
READBACK_LIBS_ss   := $(CORNER_LIBS_SS)
READBACK_LIBS_ff   := $(CORNER_LIBS_FF)

# The platform ships the SRAM macros without layout.
READBACK_NO_LAYOUT := fakeram_256x64 fakeram_256x128

# Top against flat block, and flat block against the last sign-off run, ps.
# The views carry sign-off's extraction, so the flat block reads within a
# few ps of sign-off (0.2 ps at SS and 0.1 ps at FF in run views_b).
READBACK_TOLERANCE         := 5
READBACK_SIGNOFF_TOLERANCE := 3

readback_env = VIEWS_TOP=$(TOP) VIEWS_DIR=$(abspath $(VIEWS_DIR)) READBACK_DIR=$(abspath $(READBACK_DIR)) \
               READBACK_LEFS="$(READBACK_LEFS)" READBACK_SITE=asap7sc7p5t

# Runs one flat and one top session. Arguments: mode, corner.
readback_timing = $(readback_env) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(READBACK_LIBS_$(2))" \
                    sta -exit -no_init -no_splash flow/views/readback_flat.tcl > $(READBACK_DIR)/flat_$(1)_$(2).log 2>&1 \
                    && python3 flow/views/top_constraints.py --limits $(SIGNOFF_LIMITS) --mode $(1) \
                         --sdc $(VIEWS_DIR)/$(TOP)_$(1).sdc --flat $(READBACK_DIR)/flat_$(1)_$(2).log \
                         --out $(READBACK_DIR)/top_$(1)_$(2).sdc \
                    && $(readback_env) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) READBACK_DRIVER_LIB=$(READBACK_DRIVER_$(2)) \
                         openroad -exit -no_init -no_splash flow/views/readback_top.tcl > $(READBACK_DIR)/top_$(1)_$(2).log 2>&1 \
                    || { echo "views-readback: $(1) $(2) failed"; grep -hE '^(FAIL|Error|\[ERROR)' \
                           $(READBACK_DIR)/flat_$(1)_$(2).log $(READBACK_DIR)/top_$(1)_$(2).log 2>/dev/null | head -n 5; status=1; }

SIGNOFF_LIMITS := $(patsubst %.toml,%.limits.toml,$(SIGNOFF_CFG))

.PHONY: views-readback
views-readback: | $(VIEWS_STAMP)
	rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	@status=0; \
	 python3 flow/views/lef_pins.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(FINAL_DEF) --top $(TOP) \
	   --top-verilog $(READBACK_DIR)/top.v > $(READBACK_DIR)/lef.log 2>&1 || status=1; \
	 cat $(READBACK_DIR)/lef.log; \
	 "$${PYTHON_EXE:?names no Python with the klayout module}" flow/views/gds_cells.py --gds $(VIEWS_DIR)/$(TOP).gds \
	   --netlist $(VIEWS_DIR)/$(TOP).v --def $(FINAL_DEF) --top $(TOP) --no-layout $(READBACK_NO_LAYOUT) \
	   > $(READBACK_DIR)/gds.log 2>&1 || status=1; \
	 cat $(READBACK_DIR)/gds.log; \
	 $(foreach run,$(READBACK_RUNS),$(call readback_timing,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run)))); ) \
	 python3 flow/views/compare_slack.py --dir $(READBACK_DIR) --runs $(READBACK_RUNS) \
	   --tolerance $(READBACK_TOLERANCE) --signoff-csv runs/signoff.csv --name $(basename $(notdir $(SIGNOFF_CFG))) \
	   --signoff-tolerance $(READBACK_SIGNOFF_TOLERANCE) > $(READBACK_DIR)/slack.log 2>&1 || status=1; \
	 cat $(READBACK_DIR)/slack.log; \
	 exit $$status
