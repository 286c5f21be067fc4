# ============================================================================
# fast_place_repair.tcl : the grade's placement repair hook of the router
# ============================================================================

# The grade's worst paths miss the clock by more than 4% after the clock
# tree, where the router's repair stops short of its higher prices (RSZ-9962
# in runs fast_b and fast_e), and the frozen outline leaves about as much
# free area as the cells take (RSZ-9933: 1% of the period worth 1.9% of
# area). Speed is priced higher than the default for this repair and for
# every later one, since the setting is stored in the design.
set_opt_config -area_per_period 20

source [file join [file dirname [info script]] place_repair.tcl]
