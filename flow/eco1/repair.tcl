# ============================================================================
# repair.tcl : setup and hold of the ECO on its extracted layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_repair.odb 6_2_repair.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source $::env(ECO_FILL_TCL)

set block [ord::get_db_block]

# ECO's own cells, which repair may size
set own {}
set file [open $::env(ECO_ADDED)]
foreach name [split [read $file] "\n"] {
  if { $name ne "" } {
    dict set own $name 1
  }
}
close $file

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco1: before repair  setup %8.2f ps  hold %8.2f ps  slew misses %d  load misses %d" \
        $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

if { $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(HOLD_SLACK_MARGIN)
     && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 } {
  puts "eco1: nothing to repair, the database is handed on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "SCRIPT DONE"
  exit
}

# Cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set saved_fill [fill_cells]
remove_fillers
global_route -start_incremental

# Repair sizes the ECO's own cells and buffers nets; the release's cells
# are held.
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $own [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    lappend held $inst
  }
}
source $::env(ECO_REPAIR_TCL)
foreach inst $held {
  unset_dont_touch [get_cells [$inst getName]]
}

# Release paths that the ECO's wires and loads slowed by a few ps are
# mended by swapping their cells to SLVT, which has the same footprint and
# pins, so no release cell moves. The swap goes path by path from the
# worst, and stops when setup has its margin or nothing is left to swap.
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 50 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    break
  }
  set changed 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_full_name [get_lib_cells -of_objects $cell]]
      set lib_cell [get_property [get_lib_cells -of_objects $cell] name]
      if { [regexp {^(INV|BUF)} $lib_cell] && [get_property $pin is_clock] } {
        continue
      }
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $lib_cell -> stem flavour] || [string match SDF* $lib_cell]
           || [string match ICG* $lib_cell] } {
        continue
      }
      set twin [get_lib_cells -quiet "*/${stem}SL"]
      if { [llength $twin] == 0 } {
        continue
      }
      replace_cell $cell [lindex $twin 0]
      incr swapped
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
}
puts [format "eco1: %d cells swapped to SLVT on failing paths, setup now %.2f ps" $swapped \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Only new and resized cells move in legalization.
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

# Nets at new, resized or moved cells are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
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
puts "eco1: [dict size $touched] nets at changed cells routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_2_repair_drc.rpt -droute_end_iter 64 -verbose 1
restore_fill $saved_fill $before $::env(REPORTS_DIR)/eco1_removed.txt eco1_repair_fill_
global_connect
check_placement -verbose

# Cells that repair added
set file [open $::env(ECO_ADDED) a]
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    puts $file [$inst getName]
  }
}
close $file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "SCRIPT DONE"
