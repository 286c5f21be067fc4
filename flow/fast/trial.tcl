# ============================================================================
# trial.tcl : failing endpoints by unit and port group
# ============================================================================

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built [expr {[info exists ::env(TRIAL_PROPAGATED)] && $::env(TRIAL_PROPAGATED) eq "1"}]
read_sdc $::env(TRIAL_SDC)
if { [info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne "" } {
  read_spef $::env(TRIAL_SPEF)
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------------

# A unit is the first level of the hierarchy, and the second inside u_match
# and u_fit, with array indices dropped.
proc unit_of { name } {
  set parts [split [string map {\\ ""} $name] "."]
  set unit [lindex $parts 0]
  if { [llength $parts] > 2 && $unit in {u_match u_fit} } {
    set inner [lindex $parts 1]
    regsub {\[[0-9]+\]$} $inner "" inner
    set unit "$unit.$inner"
  }
  if { [llength $parts] == 1 } {
    set unit "(top)"
  }
  return $unit
}

proc object_name { pin } {
  if { [get_property $pin is_port] } {
    return [get_full_name $pin]
  }
  return [get_full_name [get_property $pin instance]]
}

set limits {0 -25 -50}
set counts [dict create]
set worst [dict create]
set total 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 0 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [expr {[get_property $start is_port] ? "in" : "reg"}]
  set to [expr {[get_property $end is_port] ? "out" : "reg"}]
  set group "${from}2${to}"
  set unit [expr {$to eq "out" ? "(ports)" : [unit_of [object_name $end]]}]
  set key [list $unit $group]
  foreach limit $limits {
    if { $slack < $limit } {
      dict incr counts [list {*}$key $limit]
    }
  }
  if { ![dict exists $worst $key] } {
    dict set worst $key [list $slack [object_name $start] [object_name $end]]
  }
  incr total
}

puts [format "%-28s %-8s %7s %7s %7s %9s  %s" unit group "<0" "<-25" "<-50" worst "worst path"]
foreach key [lsort [dict keys $worst]] {
  set row {}
  foreach limit $limits {
    lappend row [expr {[dict exists $counts [list {*}$key $limit]] ? [dict get $counts [list {*}$key $limit]] : 0}]
  }
  lassign [dict get $worst $key] slack from to
  puts [format "%-28s %-8s %7d %7d %7d %9.1f  %s -> %s" {*}$key {*}$row $slack $from $to]
}
puts "endpoints below 0: $total"

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

source $::env(TRIAL_PORT_SLACK)
report_wns
report_tns
puts "TRIAL DONE"
