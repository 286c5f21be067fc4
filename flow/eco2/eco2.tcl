# ============================================================================
# eco2.tcl : ECO 2 on spare cells of the compact base, metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Connections from the plan
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Base state
# ----------------------------------------------------------------------------

# Every net that the patch touches must be wired on M1 to M4 alone, since
# it is routed again whole. The plan found this on the base DEF; the
# database is asked again here, by the layers of each wire's shapes.
proc wire_layers { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set high {}
set listing [open $::env(REPORTS_DIR)/eco2_touched.txt w]
foreach name $patch_touched {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    puts $listing [format "%-40s new" $name]
    continue
  }
  set layers [wire_layers $net]
  puts $listing [format "%-40s %s" $name [expr {$layers eq {} ? "unrouted" : $layers}]]
  foreach layer $layers {
    if { $layer ni {M1 M2 M3 M4} } {
      lappend high $name
      break
    }
  }
}
close $listing
if { [llength $high] > 0 } {
  error "eco2: nets wired above M4 would be routed again: $high"
}
puts "eco2: [llength $patch_touched] nets touched, every one on M1 to M4 or new"

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------


# Spares and their tie nets are dont_touch, so that repair leaves them
# alone: the mark is lifted for the change and set again after it.
set held_cells {}
set held_nets {}
foreach change $patch_changes {
  set inst [$block findInst [lindex $change 0]]
  if { $inst != "NULL" && [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
foreach name $patch_touched {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

foreach change $patch_changes {
  lassign $change cell_name pin net_name
  set inst [$block findInst $cell_name]
  if { $inst == "NULL" } {
    error "eco2: no cell $cell_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco2: $cell_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

foreach object [concat $held_cells $held_nets] {
  $object setDoNotTouch 1
}

foreach name $patch_touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Nets left without a load after the change, such as a spare's tie net
# that fed only the spares taken, are listed.
set emptied {}
foreach name $patch_touched {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    lappend emptied $name
  }
}
puts "eco2: [llength $emptied] touched nets keep only their driver: $emptied"

if { [llength [$block getInsts]] != $cells_before } {
  error "eco2: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
puts "eco2: [llength [$block getInsts]] cells, as in the base"

# The touched nets are routed in a session of their own (route.tcl), in
# which every other net is fixed, and their wiring is put into this DEF.
write_def $::env(RESULTS_DIR)/6_0_patched.def
puts "SCRIPT DONE"
