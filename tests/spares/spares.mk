# ============================================================================
# spares.mk : bad spare layouts held to the floorplan check
# ============================================================================

# The spare items run on the placed DEF and on two copies of it, one without
# a cluster and one with a spare flop behind a clock gate. The target passes
# only when the first passes and each copy fails its own item.
SPARES_PROBE_DIR ?= $(BUILD)/spares_probes

.PHONY: check-spares-probes
check-spares-probes:
	@$(call need_inputs,$(PLACED_DEF),check-spares-probes)
	mkdir -p $(SPARES_PROBE_DIR)
	python3 tests/spares/probes.py --def $(PLACED_DEF) --config $(FLOW_CONFIG) $(FLOORPLAN_CHECK_SETTINGS) \
	  $(addprefix --lef ,$(FLOW_LEFS)) \
	  --out $(SPARES_PROBE_DIR) | tee $(SPARES_PROBE_DIR)/summary.txt
