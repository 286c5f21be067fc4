# ============================================================================
# eco.tcl : last timing and slew repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
# The extraction that sign-off reads, written by the make rule of the stage
# from the routed DEF (flow/rcx.tcl), serves both corners.
proc read_routed { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_violations { label } {
  set ::eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set ::eco_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set ::eco_slew  [sta::max_slew_violation_count]
  set ::eco_load  [sta::max_capacitance_violation_count]
  puts [format "eco: %-6s setup %8.2f ps  hold %8.2f ps  slew misses %d  load misses %d" \
          $label $::eco_setup $::eco_hold $::eco_slew $::eco_load]
  return [expr {$::eco_setup < $::env(ECO_SETUP_MARGIN) || $::eco_hold < $::env(HOLD_SLACK_MARGIN)
                || $::eco_slew > 0 || $::eco_load > 0}]
}

# SLVT cells off the critical paths go back to LVT first. Repair follows when
# a slack is under its margin, or a slew or load limit is missed.
read_routed $::env(ECO_SPEF)
report_violations start
source $::env(ECO_RECOVER_TCL)
set needed [report_violations before]

if { !$needed } {
  puts "eco: nothing to repair, the routed database is handed on unchanged"
} else {
  # Cells before repair, to find what repair adds, sizes or moves
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair times on the extracted parasitics that were read above.
  remove_fillers
  global_route -start_incremental
  source $::env(ECO_REPAIR_TCL)
  # Cells that repair left alone are locked, so that legalization moves only
  # new and resized cells and the rest keep their wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Only the nets at changed cells lose their wires and are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets at changed cells are routed again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  puts "eco: the repaired database is extracted and timed again after this step"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "SCRIPT DONE"
