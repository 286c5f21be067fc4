# ============================================================================
# trace_path.tcl : stages of named setup paths on one routed layout
# ============================================================================

# Environment: TRACE_LEFS, TRACE_LIBS, TRACE_DEF, TRACE_SDC, TRACE_SPEF,
# TRACE_GROUP (regular expression of instance names), TRACE_OUT, and
# TRACE_PINS, optional pin files written by trace_path.py.

foreach name {TRACE_LEFS TRACE_LIBS TRACE_DEF TRACE_SDC TRACE_SPEF TRACE_GROUP TRACE_OUT} {
  if { ![info exists ::env($name)] } {
    puts "trace: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(TRACE_LEFS) $::env(TRACE_LIBS) $::env(TRACE_DEF) $::env(TRACE_SDC) $::env(TRACE_SPEF)] {
  if { ![file readable $file] } {
    puts "trace: $file cannot be read"
    exit 1
  }
}
file mkdir $::env(TRACE_OUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_def $::env(TRACE_DEF)

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
read_spef $::env(TRACE_SPEF)
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# One path comes out for each path group, so the worst is sorted first.
proc write_path { name arguments } {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if { [llength $paths] == 0 } {
    puts "trace: no path for $name"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "trace: %-12s slack %8.3f ps  from %s to %s" $name [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3 \
    -fields {capacitance slew fanout input_pin net} {*}$arguments > $::env(TRACE_OUT)/$name.rpt
}

write_path worst {}

# Worst path that starts or ends in the group
set group [get_cells -quiet -regexp $::env(TRACE_GROUP)]
if { [llength $group] == 0 } {
  puts "trace: no instance matches $::env(TRACE_GROUP)"
  exit 1
}
# Path ends are freed by the next search, so each slack is read at once.
set from_slack [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -from $group] 0] slack]
set to_slack   [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to $group] 0] slack]
if { $from_slack < $to_slack } {
  write_path group [list -from $group]
} else {
  write_path group [list -to $group]
}

# Paths named pin by pin, each line a pin and its edge (rise or fall): the
# launching clock pin, the pins through and the data pin at the end
if { [info exists ::env(TRACE_PINS)] } {
  foreach pin_file $::env(TRACE_PINS) {
    set lines [split [string trim [read [open $pin_file]]] "\n"]
    set arguments [list -from [get_pins [lindex $lines 0 0]]]
    foreach line [lrange $lines 1 end-1] {
      lassign $line pin edge
      lappend arguments -${edge}_through [get_pins $pin]
    }
    lassign [lindex $lines end] pin edge
    lappend arguments -${edge}_to [get_pins $pin]
    write_path [file rootname [file tail $pin_file]] $arguments
  }
}

puts "SCRIPT DONE"
