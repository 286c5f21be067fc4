# ============================================================================
# place.tcl : reset copy beside rst_n, then spares and chains
# ============================================================================

# The flop that takes the registered copy of rst_n goes beside the rst_n pin,
# so that the port path stays short and the copy's tree has the whole clk
# cycle to reach the block. Global placement pulls it to the centre of its
# thousands of loads otherwise. It is found by its register name, and its
# D pin must lie in the rst_n port's tree of buffers and inverters.
set block [ord::get_db_block]
set units [[ord::get_db] getDbuPerMicron]

set port [$block findBTerm rst_n]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  error "place: no rst_n port"
}
set reset_nets [list [$port getNet]]
for { set k 0 } { $k < [llength $reset_nets] } { incr k } {
  foreach iterm [[lindex $reset_nets $k] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![$iterm isInputSignal] || ![string match {BUF*} $master] && ![string match {INV*} $master] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend reset_nets [$output getNet]
      }
    }
  }
}

set copies {}
foreach inst [$block getInsts] {
  if { [string match {core_rst_n_q*} [$inst getName]] } {
    lappend copies $inst
  }
}
if { [llength $copies] != 1 } {
  error "place: [llength $copies] reset copy flops found, 1 expected"
}
set copy [lindex $copies 0]
set data [$copy findITerm D]
if { $data == "NULL" || [lsearch $reset_nets [$data getNet]] < 0 } {
  error "place: [$copy getName] does not take rst_n at its D pin"
}

# Nearest point inside the core to the pin, two rows in
set pin_box [$port getBBox]
set reset_core [$block getCoreArea]
set reset_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {max([$reset_core xMin] + 2 * $reset_row_height, min([$pin_box xMin], [$reset_core xMax] - 2 * $reset_row_height))}]
set y [expr {max([$reset_core yMin] + 2 * $reset_row_height, min([$pin_box yMin], [$reset_core yMax] - 2 * $reset_row_height))}]
$copy setLocation $x $y
$copy setPlacementStatus PLACED
puts [format "place: %s at (%.2f, %.2f) um beside rst_n at (%.2f, %.2f) um" [$copy getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {double([$pin_box xMin]) / $units}] [expr {double([$pin_box yMin]) / $units}]]

# Spares and chains, as the compact base
source [file join [file dirname [file dirname [info script]]] spares_stitch.tcl]
