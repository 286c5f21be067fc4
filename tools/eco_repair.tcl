# ============================================================================
# eco_repair.tcl : ECO repair hook of the router
# ============================================================================

# Each kind of miss that the extracted routed database shows gets its own
# repair, and setup repair touches the cells of failing paths alone, so that
# the ECO stays small.
if { $::eco_slew > 0 || $::eco_load > 0 } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
if { $::eco_hold < $::env(HOLD_SLACK_MARGIN) } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if { $::eco_setup < $::env(SETUP_SLACK_MARGIN) || [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -few_cells -copy_registers off -verbose
}
