# ============================================================================
# place_repair.tcl : placement setup repair hook of the router
# ============================================================================

# Registers are not copied, so that every register of the netlist keeps its
# RTL name for the sign-off register pairing and the equivalence check.
estimate_parasitics -placement

# First pass without SLVT
# With SLVT free, one pass takes its share of the cells from 11% to 30%,
# over the 25% leakage limit. The second pass may use it, and goes for every
# end within reach instead of the worst end alone, which is a port path that
# no repair can close.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -copy_registers off -verbose

# Second pass with SLVT
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -close_reachable 1
repair_timing -setup -copy_registers off -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
