# ============================================================================
# stall_slack.tcl : worst slack of the stall net at one corner
# ============================================================================

set corner $::env(CHECK_CORNER)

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
set ::clock_tree_built [expr {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL) eq "1" ? 0 : 1}]
read_sdc $::env(CHECK_SDC)
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(SET_RC)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Stall net
# ----------------------------------------------------------------------------

# Sources: the lane flags' and the output buffer's copies, one per region
set sources [get_cells -quiet *g_stall_copy*]
set source_count [llength $sources]

# Held-request multiplexers: the feature store macros are the only SRAMs
# whose wrapper hold is the stall, so their request pins end that path.
set held_pins {}
foreach cell [get_cells -quiet *u_feature_store.g_macro*u_macro] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { ![get_property $pin is_clock] } {
      lappend held_pins $pin
    }
  }
}

set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == ENA"]

if { $source_count != 6 || [llength $held_pins] == 0 || [llength $gate_enables] == 0 } {
  puts "FAIL  $corner  stall net not found: $source_count sources, [llength $held_pins] held request pins, [llength $gate_enables] gate enables"
  exit 1
}

# ----------------------------------------------------------------------------
# Slack by group
# ----------------------------------------------------------------------------

# Gives the worst path end of a group, or nothing where no path exists.
# Scan inputs are skipped, because the shift paths between neighbours on a
# chain are no part of the stall.
proc worst_path { delay arguments } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 \
                  -sort_by_slack {*}$arguments] {
    set endpoint [get_property $path endpoint]
    if { [get_property $endpoint lib_pin_name] eq "SI" } {
      continue
    }
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

set source_inputs [get_pins -of_objects $sources -filter "lib_pin_name == D"]

set groups [list \
  "into sources"    [list -to $source_inputs] \
  "from sources"    [list -from $sources] \
  "gate enables"    [list -from $sources -to $gate_enables] \
  "held requests"   [list -from $sources -to $held_pins]]

close [open $::env(CHECK_REPORT) w]
set faults 0
foreach {label arguments} $groups {
  foreach {delay check} {max setup min hold} {
    set path [worst_path $delay $arguments]
    if { $path eq "" } {
      puts [format "FAIL  %-3s %-14s %-5s no path found" $corner $label $check]
      incr faults
      continue
    }
    set slack [get_property $path slack]
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if { $slack < 0 } {
      incr faults
    }
    puts [format "%s  %-3s %-14s %-5s slack %7.1f ps  from %s to %s" $verdict $corner $label $check $slack \
            $startpoint $endpoint]
    report_checks -from $startpoint -to $endpoint -path_delay $delay -digits 1 -fields {fanout cap slew} \
      >> $::env(CHECK_REPORT)
  }
}

puts "stall: $source_count source registers, [llength $gate_enables] gate enables, [llength $held_pins] held request pins"
exit [expr {$faults > 0}]
