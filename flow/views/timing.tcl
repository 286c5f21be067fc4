# ============================================================================
# timing.tcl : parasitics and timing model of one corner and mode
# ============================================================================

set top    $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set out    $::env(VIEWS_OUT)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The final layout's sign-off extraction (flow/rcx.tcl), which the ECO stage
# and the project's checks read too. The platform's rules hold one model, so
# the SS and the FF file carry the same nominal wires.
set spef $out/${top}_$corner.spef
if { $mode eq "func" } {
  file copy -force $::env(VIEWS_SPEF) $spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model is written from a copy of the mode's constraints without
# set_driving_cell, because the model adds the clock port's driving cell to
# every arc. The top sets its own drivers.
set copy $out/work/${mode}_model.sdc
set source [open $::env(VIEWS_SDC)]
set target [open $copy w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if { [regexp {^\s*set_driving_cell\s} $line] } {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
if { $dropped == 0 } {
  puts "views: no set_driving_cell line in $::env(VIEWS_SDC)"
  exit 1
}

# scan_en is held at 0 in the functional mode, as sign-off holds it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $copy

# Timer settings of the models
source $::env(VIEWS_TIMER)

puts [format "views: %s %s flat setup %.1f ps, hold %.1f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model $out/${top}_${mode}_$corner.lib
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $model
if { ![file exists $model] || [file size $model] == 0 } {
  puts "views: $model was not written"
  exit 1
}
puts "views: wrote $model"
