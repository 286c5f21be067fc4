# ============================================================================
# ir_drop.tcl : static drop per rail, fed at assumed SoC M8 straps
# ============================================================================

# The SoC grid above the block is not known yet. Its M8 straps are assumed
# at a pitch of 43.2 um for each rail, with VDD at half a pitch above the
# core's lower edge and VSS half way between.
# Each crossing of such a strap with a block M7 strap of the same net is an
# ideal source, so the drop in M8 and M9 is the SoC's share of the budget
# and is not counted here.
set m8_pitch    43.2
set supply      0.7
set drop_limit  2.0
# SRAM power in W, per master, as the configuration's limits give it
set macro_power [dict create fakeram_256x64 0.004 fakeram_256x128 0.006]
if { [info exists ::env(CHECK_MACRO_POWER)] && $::env(CHECK_MACRO_POWER) ne "" } {
  set macro_power [dict create {*}$::env(CHECK_MACRO_POWER)]
}

# Each phase of the workload comes as a SAIF of the final netlist and is
# judged. The uniform input activity of 0.1, carried through the logic by
# the power engine, stays as a sensitivity row and is not judged.
set uniform_activity 0.1
set cases [list [list uniform "" sensitivity]]
if { ![info exists ::env(CHECK_SAIF)] } {
  set ::env(CHECK_SAIF) ""
}
foreach entry $::env(CHECK_SAIF) {
  lassign [split $entry "="] phase path
  lappend cases [list $phase $path judged]
}
if { [llength $cases] < 2 } {
  puts "FAIL  no workload activity given"
  exit 1
}

foreach name {CHECK_DB CHECK_SDC SET_RC} {
  if { ![file readable $::env($name)] } {
    puts "FAIL  input $::env($name) cannot be read"
    exit 1
  }
}
foreach case $cases {
  set path [lindex $case 1]
  if { $path ne "" && ![file readable $path] } {
    puts "FAIL  activity $path cannot be read"
    exit 1
  }
}
set out $::env(CHECK_OUT)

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

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $macro_power $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr macros
  }
}
if { $macros != 10 } {
  puts "FAIL  $macros SRAM macros found, 10 expected"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set units [$block getDefUnits]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top    [expr {double([$core yMax]) / $units}]

# Writes the crossings of a net's M7 straps with its assumed M8 straps.
proc write_sources { net_name first_y path volts } {
  upvar units units m8_pitch m8_pitch core_top core_top
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    return 0
  }
  set stream [open $path w]
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M7" } {
        continue
      }
      set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set width [expr {double([$box xMax] - [$box xMin]) / $units}]
      set low   [expr {double([$box yMin]) / $units}]
      set high  [expr {double([$box yMax]) / $units}]
      for {set y $first_y} {$y <= $core_top} {set y [expr {$y + $m8_pitch}]} {
        if { $y >= $low && $y <= $high } {
          puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
          incr count
        }
      }
    }
  }
  close $stream
  return $count
}

# Outlines for the drop map
set stream [open $out/outlines.csv w]
puts $stream [format "core, %.3f, %.3f, %.3f, %.3f" [expr {double([$core xMin]) / $units}] $core_bottom \
                [expr {double([$core xMax]) / $units}] $core_top]
foreach inst [$block getInsts] {
  if { [dict exists $macro_power [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    puts $stream [format "%s, %.3f, %.3f, %.3f, %.3f" [$inst getName] [expr {double([$box xMin]) / $units}] \
                    [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] \
                    [expr {double([$box yMax]) / $units}]]
  }
}
close $stream

set faults 0
set rails [list VDD [expr {$core_bottom + $m8_pitch / 2}] $supply \
                VSS [expr {$core_bottom + $m8_pitch}]     0.0]
foreach {net first_y volts} $rails {
  set sources($net) [write_sources $net $first_y $out/$net.vsrc $volts]
  if { $sources($net) == 0 } {
    puts "FAIL  $net  no M7 strap under an assumed M8 strap"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Drop per case and rail
# ----------------------------------------------------------------------------

foreach case $cases {
  lassign $case name path role

  # Activity
  if { $path eq "" } {
    set_power_activity -input -activity $uniform_activity
    set label "uniform $uniform_activity"
  } else {
    read_saif -scope yangqin_lom_tb/dut $path
    report_activity_annotation > $out/$name.annotation.rpt
    set stream [open $out/$name.annotation.rpt]
    set annotation [read $stream]
    close $stream
    if { ![regexp -line {^saif\s+([0-9]+)} $annotation -> annotated]
         || ![regexp -line {^unannotated\s+([0-9]+)} $annotation -> unannotated] } {
      puts "FAIL  $name  the activity annotation report could not be read"
      incr faults
      continue
    }
    if { $annotated == 0 || $unannotated > 0 } {
      puts "FAIL  $name  $annotated pins annotated from $path, $unannotated left without activity"
      incr faults
      continue
    }
    set label "workload $name"
  }
  report_power > $out/$name.power.rpt

  foreach {net first_y volts} $rails {
    set voltages $out/$name.$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
    if { ![file exists $voltages] } {
      puts "FAIL  $net  $label  the analysis wrote no voltages"
      incr faults
      continue
    }

    # Worst pin voltage: the lowest on VDD, the highest on VSS
    set stream [open $voltages]
    set worst ""
    set pins 0
    set total 0.0
    foreach line [split [read $stream] "\n"] {
      set fields [split $line ","]
      if { [llength $fields] < 4 } {
        continue
      }
      set voltage [string trim [lindex $fields end]]
      if { ![string is double -strict $voltage] } {
        continue
      }
      incr pins
      set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
      set total [expr {$total + $drop}]
      if { $worst eq "" || $drop > [lindex $worst 0] } {
        set worst [list $drop [join [lrange $fields 0 end-1] ","]]
      }
    }
    close $stream
    if { $pins == 0 } {
      puts "FAIL  $net  $label  no pin voltage could be read from $voltages"
      incr faults
      continue
    }

    set percent [expr {100.0 * [lindex $worst 0] / $supply}]
    if { $role eq "sensitivity" } {
      set verdict "SENS"
    } elseif { $percent > $drop_limit } {
      set verdict "FAIL"
      incr faults
    } else {
      set verdict "PASS"
    }
    puts [format "%s  %-3s %-16s worst drop %5.2f mV (%4.2f%%), mean %4.2f mV, over %d pins, %d sources, at %s" \
            $verdict $net $label [expr {1000 * [lindex $worst 0]}] $percent [expr {1000 * $total / $pins}] \
            $pins $sources($net) [lindex $worst 1]]
  }
}

puts [format "sources: assumed SoC M8 pitch %.1f um per rail, %.2f V, limit %.1f%%, SRAM power %s W" $m8_pitch $supply $drop_limit $macro_power]
exit [expr {$faults > 0}]
