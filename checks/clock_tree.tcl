# ============================================================================
# clock_tree.tcl : insertion delay and skew of each clock
# ============================================================================

set insertion_limit 350.0
set skew_limit      80.0
set corner          $::env(CHECK_CORNER)

foreach name {CHECK_DB CHECK_SDC SET_RC} {
  if { ![file readable $::env($name)] } {
    puts "FAIL  $corner  input $::env($name) cannot be read"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
}

# Arrivals are read without the OCV derates, which are timing margin and
# would add a tenth of the insertion delay to the skew.
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      lappend macro_pins $pin
    }
  }
}
if { [llength $macro_pins] == 0 } {
  puts "FAIL  $corner  no macro clock pin found"
  exit 1
}

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
set faults 0
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set sinks [dict create]
  foreach pin [all_registers -clock_pins -clock $name] {
    dict set sinks [get_full_name $pin] register
  }
  foreach pin $macro_pins {
    foreach pin_clock [get_property $pin clocks] {
      if { [get_full_name $pin_clock] eq $name } {
        dict set sinks [get_full_name $pin] macro
      }
    }
  }

  set registers 0
  set macros 0
  set earliest ""
  set latest ""
  set unread 0
  dict for {pin kind} $sinks {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      incr unread
      continue
    }
    if { $kind eq "macro" } { incr macros } else { incr registers }
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } { set earliest [list $arrival $pin] }
    if { $latest eq "" || $arrival > [lindex $latest 0] } { set latest [list $arrival $pin] }
  }

  if { $registers == 0 || $unread > 0 } {
    puts "FAIL  $corner  $name: $registers register pins, $unread pins without a clock arrival"
    incr faults
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set verdict PASS
  if { $insertion > $insertion_limit || $skew > $skew_limit } {
    set verdict FAIL
    incr faults
  }
  puts [format "%s  %-3s %-9s insertion %6.1f ps  skew %5.1f ps  over %5d register and %2d macro pins" \
          $verdict $corner $name $insertion $skew $registers $macros]
  puts $report [format "%-9s %-3s insertion %6.1f ps at %s" $name $corner $insertion [lindex $latest 1]]
  puts $report [format "%-9s %-3s earliest  %6.1f ps at %s" $name $corner [lindex $earliest 0] [lindex $earliest 1]]
}
close $report

puts "limits: insertion $insertion_limit ps, skew $skew_limit ps"
exit [expr {$faults > 0}]
