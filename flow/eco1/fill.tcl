# ============================================================================
# fill.tcl : release fill kept around the ECO's cells
# ============================================================================

# Name, master, place and orientation of every fill cell
proc fill_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* [$inst getName]] } {
      lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Puts each saved fill cell back where no cell of the ECO stands, fills the
# rest of the gaps with new fill named from the prefix, and appends the
# names of the fill cells that were not put back to a report.
proc restore_fill { saved release report prefix } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Row spans of every cell that is new, resized or moved
  set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $release $name]
         && [lrange [dict get $release $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  set kept 0
  set dropped {}
  foreach fill $saved {
    lassign $fill name master location orient
    set cell [$db findMaster $master]
    lassign $location x y
    set right [expr {$x + [$cell getWidth]}]
    set clear 1
    if { [dict exists $taken $y] } {
      foreach span [dict get $taken $y] {
        if { $x < [lindex $span 1] && $right > [lindex $span 0] } {
          set clear 0
          break
        }
      }
    }
    if { $clear } {
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr kept
    } else {
      lappend dropped $name
    }
  }
  filler_placement -prefix $prefix $::env(FILL_CELLS)
  puts "eco1: [llength $saved] release fill cells, $kept kept, [llength $dropped] under new cells"

  set file [open $report a]
  foreach name [lsort $dropped] {
    puts $file $name
  }
  close $file
}
