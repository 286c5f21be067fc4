# ============================================================================
# grt_pre.tcl : before global routing
# ============================================================================

# No repair after placement rebuilds a cone of logic (see cts_post.tcl).
set ::env(SKIP_PIN_SWAP) 1
