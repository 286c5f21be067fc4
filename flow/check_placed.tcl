# ============================================================================
# check_placed.tcl : constraints, supplies, macros and timing when placed
# ============================================================================

set faults 0

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every line that check_setup writes is a gap of the constraints.
set setup_report [file join $::env(REPORTS_DIR) placed_check_setup.rpt]
check_setup -verbose > $setup_report
set gaps 0
set stream [open $setup_report]
foreach line [split [read $stream] "\n"] {
  if { [string trim $line] ne "" } {
    puts "FAULT: $line"
    incr gaps
  }
}
close $stream
incr faults $gaps
puts "constraints: $gaps lines from check_setup"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
  if { [catch {check_power_grid -floorplanning -net $net} message] } {
    puts "FAULT: the grid of $net is not connected ($message)"
    incr faults
  }
}

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "FAULT: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
incr faults $open_supplies
puts "supplies: $open_supplies open supply pins"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "FAULT: macro $name is not fixed ([$inst getPlacementStatus])"
    incr faults
  }
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    puts "FAULT: macro $name has the orientation [$inst getOrient]"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "FAULT: macro $name lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "FAULT: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] placed"

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if { [regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour] } {
    incr cells
    if { $flavour == "SL" } {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if { $cells == 0 || $slvt_share > 25.0 } {
  puts [format "FAULT: SLVT holds %.1f%% of %d cells, over 25%%" $slvt_share $cells]
  incr faults
}
puts [format "flavours: SLVT %d of %d cells (%.1f%%)" $slvt $cells $slvt_share]

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

# Ideal clocks, placement parasitics, with the derates and uncertainty of
# the constraints.
estimate_parasitics -placement

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]

set report [file join $::env(REPORTS_DIR) placed_timing.rpt]
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report

puts [format "timing: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" $setup_wns $setup_tns $hold_wns]
puts "faults: $faults"
exit [expr {$faults > 0}]
