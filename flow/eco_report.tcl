# ============================================================================
# eco_report.tcl : slack of the final database on its sign-off extraction
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: after  setup %8.2f ps  hold %8.2f ps  slew misses %d  load misses %d" \
        $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
foreach corner {slow fast} {
  puts [format "eco: %-4s   setup %8.2f ps  hold %8.2f ps" $corner \
          [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -digits 2
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 \
  > $::env(REPORTS_DIR)/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 \
  > $::env(REPORTS_DIR)/6_eco_hold.rpt
puts "SCRIPT DONE"
