# ============================================================================
# readback_flat.tcl : the hand-off netlist, SPEF and SDC in sta
# ============================================================================

set top    $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set views  $::env(VIEWS_DIR)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_$mode.sdc

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------

# The port budgets count from a register clock pin near the mean arrival.
# Its early and late arrivals place the SoC's own registers in the top.
set file [open $views/${top}_$mode.sdc]
set references {}
foreach line [split [read $file] "\n"] {
  if { [regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin] } {
    dict set references $clock $pin
  }
}
close $file
if { [dict size $references] != 2 } {
  puts "FAIL  reference pins found for [dict keys $references], expected clk and lite_clk"
  exit 1
}
# sta's pin properties crash on these arrivals, so report_arrival is read.
dict for {clock pin} $references {
  sta::with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if { ![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late] } {
    puts "FAIL  no rising arrival of $clock at $pin: $text"
    exit 1
  }
  puts [format "reference  %-9s early %.1f  late %.1f  at %s" $clock $early $late $pin]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] port_slack.tcl]
puts [format "worst  setup %.1f  hold %.1f" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
