# ============================================================================
# outline.tcl : die and core outline from the netlist area
# ============================================================================

# A frozen outline wins over the computed one.
if { [info exists ::env(DIE_AREA)] && [info exists ::env(CORE_AREA)] } {
  puts "outline: frozen at die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]

# Areas from the netlist
# Flops are counted as their scan twins, since scan_swap.tcl replaces them
# right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {^DFF([HL])QNx([0-9])_(ASAP7_.*)$} [$master getName] -> edge drive suffix] } {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if { $twin != "NULL" } {
      set scan_extra [expr {$scan_extra + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
    }
  }
}

# Core size
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {($cell_area + $scan_extra + $macro_area) / $utilization}]

# Width on a 0.216 um step (four sites). Height on the 2.16 um step that the
# rows (0.27) and the M4 tracks (0.048) share, plus 1.08 um, so that both
# bank rows are flush with the core edges with their pins on track.
set core_width  [expr {round(sqrt($core_area * $aspect) / 0.216) * 0.216}]
set core_height [expr {round(($core_area / $core_width - 1.08) / 2.16) * 2.16 + 1.08}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2 (scan swap adds %.1f), macros %.1f um2" \
  $cell_area $scan_extra $macro_area]
puts [format "outline: core %.3f x %.3f um = %.1f um2 at %.0f%%, aspect %.3f" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_extra + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
