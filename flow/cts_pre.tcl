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
