# ============================================================================
# views_timer.tcl : router timer settings for the timing models
# ============================================================================

# The router's timer adds a delay where two inputs of a gate carry one
# signal and are taken to switch together, which it applied under the
# functional mode's case analysis (10.8 ps on a MAJx2 arc). Sign-off times
# by the Liberty tables alone, whose arcs switch one input, so the models
# are written that way too.
set_joint_inputs 0
