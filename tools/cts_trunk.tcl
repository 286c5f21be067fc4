# ============================================================================
# cts_trunk.tcl : trunk layers of the clock, for laypnr
# ============================================================================

# The trunk nets keep to M6 and M7. Only the leaves of the tree come down to
# the registers.
set_net_routing -layers M6-M7 [get_nets $::clock_trunk_nets]
