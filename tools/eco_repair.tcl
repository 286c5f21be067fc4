# ============================================================================
# eco_repair.tcl : ECO repair hook of the router
# ============================================================================

# Each kind of miss that the extracted routed database shows gets its own
# repair, and setup repair touches the cells of failing paths alone, so that
# the ECO stays small. No repair rebuilds a cone of logic (see the clock
# tree step).
if { $::eco_slew > 0 || $::eco_load > 0 } {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
}
if { $::eco_hold < $::env(HOLD_SLACK_MARGIN) } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
# Setup repair first without SLVT. Only ends that still fail then get SLVT,
# so that the share stays low for later ECOs.
if { $::eco_setup < $::env(ECO_SETUP_MARGIN) || [sta::worst_slack_cmd max] < 0 } {
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -copy_registers off -skip_pin_swap -verbose
  if { [sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN) } {
    unset_dont_use $slvt_cells
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -copy_registers off -skip_pin_swap -verbose
  }
  unset_dont_use $slvt_cells
  set_dont_use $::env(DONT_USE_CELLS)
}
