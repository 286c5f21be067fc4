# ============================================================================
# spares_stitch.tcl : after global placement, spare clusters, then the chains
# ============================================================================

# The spare flip-flops are inserted first, so that the stitch puts them into
# the chains of their clock.
set hook_dir [file dirname [info script]]
source [file join $hook_dir spares.tcl]
source [file join $hook_dir scan_stitch.tcl]
