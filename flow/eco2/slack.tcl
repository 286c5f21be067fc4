# ============================================================================
# slack.tcl : setup slack of every net of the base, for the ECO 2 plan
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Slack at each net's driver, the worst over the corners
set out [open $::env(SLACK_FILE) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      puts $out "[[$iterm getNet] getName] [get_property $pin slack_max]"
      incr count
    }
  }
}
close $out
puts "eco2: setup slack of $count nets written"
puts "SCRIPT DONE"
