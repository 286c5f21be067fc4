# ============================================================================
# views.mk : hand-off views of the block and their read-back
# ============================================================================

# Included by the Makefile after checks.mk, which gives CORNER_LIBS_SS and
# CORNER_LIBS_FF. Every view is written from the final ECO database.

VIEWS_DIR     := $(BUILD)/views
VIEWS_RULES   := $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules
VIEWS_SCRIPTS := flow/views/timing.tcl flow/views/abstract.tcl flow/views/constraints.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_KEY   := $(call content_key,$(VIEWS_SCRIPTS) $(SDC_FUNC) $(SDC_SHIFT) $(SIGNOFF_DIR)/sdc.tcl $(VIEWS_RULES),\
                 $(FLOW_KEY_eco) $(PNR_VERSION) $(call section_key,flow/views.mk,Views))
VIEWS_STAMP := $(VIEWS_DIR)/stamp.$(VIEWS_KEY)

views_env = VIEWS_TOP=$(TOP) VIEWS_DB=$(abspath $(ECO_RESULTS)/6_final.odb) VIEWS_OUT=$(abspath $(VIEWS_DIR)) \
            VIEWS_RULES=$(VIEWS_RULES)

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
	cp $(ECO_RESULTS)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).gds
	@ls -l $(VIEWS_DIR) | grep -E '\.(gds|lef|lib|v|spef|sdc)$$'
	touch $@
