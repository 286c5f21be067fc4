# ============================================================================
# cts_post.tcl : port budgets on the built tree, then repair
# ============================================================================

# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
