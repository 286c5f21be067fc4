# ============================================================================
# eco1_repair.tcl : repair hook of the functional ECO
# ============================================================================

# Release cells are dont_touch here, so repair sizes and buffers only the
# ECO's own cells and the nets that reach them. Each kind of miss gets its
# own repair, and registers are not copied, so that the new flops keep
# their RTL names.
if { [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_SLACK_MARGIN) } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN) } {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -copy_registers off -skip_pin_swap -verbose
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
