# ============================================================================
# cts_pre.tcl : clock trunk and SRAM clock pins before the tree
# ============================================================================

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers. Their pins are taken off here and hung on the
# register tree's leaves in cts_post.tcl.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}

# Input ports
# Each input's first cell stands at its pin. Placement pulls a port buffer
# towards its loads, up to 100 um inside, and the timing model lumps such a
# wire into the pin's capacitance and times it from an ideal edge, which read
# the scan inputs up to 9 ps off the flat block. The port nets are then kept
# from repair, which otherwise put a new first cell 75 to 89 um inside three
# scan inputs.
set core [$block getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set port_nets {}
set ports_moved 0
set ports_buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk lite_clk}} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue

  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]

  lappend port_nets $net
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[$first getMaster] getName]]} {
    set master [$first getMaster]
    $first setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}] \
                       [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $first setPlacementStatus PLACED
    incr ports_moved
  } else {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name port_buffer_$ports_buffered -net_name port_net_$ports_buffered
    incr ports_buffered
  }
}
detailed_placement
foreach net $port_nets {
  $net setDoNotTouch 1
}
puts "input ports: $ports_moved buffers moved to their pins, $ports_buffered buffers inserted, [llength $port_nets] port nets kept"

# Trunk buffers
# clk enters at the southwest corner. Three buffers take it past the feature
# store to the centre of the core, where the tree starts. Each call of
# insert_buffer puts the new buffer after the driver, so the chain is built
# from the port outwards and the loads stay on the last net.
set trunk_net clk
set trunk_insts {}
set index 0
foreach {x y} $::env(CTS_TRUNK_POINTS) {
  set inst [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net $trunk_net -location [list $x $y] \
              -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  lappend trunk_insts $inst
  set trunk_net [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]]
  incr index
}
set_dont_touch $trunk_insts

set ::clock_trunk_nets {}
foreach inst $trunk_insts {
  lappend ::clock_trunk_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]]
}
set ::clock_trunk_end $trunk_net

# Trunk rule
# Double spacing at the default width, since the router draws no wire wider
# than the layers' width tables allow.
create_ndr -name clk_trunk -spacing *2
foreach net $::clock_trunk_nets { assign_ndr -ndr clk_trunk -net $net }

if {[info exists ::env(CTS_TRUNK_TCL)]} { source $::env(CTS_TRUNK_TCL) }
