# ============================================================================
# synth.tcl : gatesyn synthesis of the block
# ============================================================================

# The Makefile passes every setting in the environment (see tools.mk).
set top       $env(SYNTH_TOP)
set out       $env(SYNTH_OUT)
set lanes     $env(SYNTH_LANES)
set keep_units [expr {[info exists env(SYNTH_KEEP_UNITS)] && $env(SYNTH_KEEP_UNITS) ne "" && $env(SYNTH_KEEP_UNITS) ne "0"}]

set_thread_count $env(SYNTH_THREADS)
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# SS libraries with LVT first, which sets the units and gives the flip-flops
# and clock gates, then SLVT and RVT, then the SRAM views.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Plain rising-edge flip-flops with a scan twin only, because scan is
# swapped in after the floorplan. DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set sources {}
set list_file [open $env(SYNTH_FILES)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file

set read_options [list -top $top -parameter LANES=$lanes]
if {[info exists env(SYNTH_BLACKBOX)]} {
  foreach module $env(SYNTH_BLACKBOX) { lappend read_options -blackbox $module }
}
read_rtl {*}$read_options {*}$sources

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, their polarity and their duplicates, so that
# the sign-off rtl check and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n lite_rst_n}

# The count run keeps each unit of the top as a module of its own.
if {$keep_units} {
  set_keep_hierarchy -all -in_place
}

# ----------------------------------------------------------------------------
# Constraints and clock gates
# ----------------------------------------------------------------------------

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The RTL's own gates, always enabled ones included, stay as placed. They
# are found by instance name, since a filter on ref_name also meets
# registers that have no cell yet. The leaf name is u_icg when units are
# kept and ends the flat name otherwise.
set placed_gates [get_cells -hierarchical -quiet *u_icg]
if {![llength $placed_gates]} {
  error "no clock gate of the RTL was found"
}
puts "placed clock gates: [llength $placed_gates]"
set_dont_touch $placed_gates

set_clock_gating -cells ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SLVT is held to a quarter of the cells. At the default price of 0.04 the
# boxed first build took 28% SLVT, so the leakiest twin is priced higher.
set_layout_estimate -figures {leak_price 0.12}

synthesize -effort medium -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$keep_units} {
  report_cell_usage     > $out/cells_by_module.rpt
  report_results        > $out/results.rpt
  write_netlist -flat -paths $out/$top.v
  exit 0
}

write_netlist $out/$top.v
write_hints   $out/hints
write_register_record $out/registers.tsv

report_results          > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area      > $out/area.rpt
report_wns -digits 1    > $out/wns.rpt
report_tns -digits 1    > $out/tns.rpt
report_checks -path_count 20 -digits 1 > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types      > $out/design_rules.rpt
report_self_check       > $out/self_check.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Cells by threshold flavour, from the flat cell usage
set counts [dict create L 0 SL 0 R 0 macro 0]
set usage [open $out/cells.rpt]
foreach line [split [read $usage] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] && $cell ne "cells"} {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> flavour]} {
      dict incr counts $flavour $count
    } else {
      dict incr counts macro $count
    }
  }
}
close $usage

set results [dict create]
set report [open $out/results.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(cells|registers|area|worst slack|total negative slack) (\S+)$} $line -> name value]} {
    dict set results $name $value
  }
}
close $report

# Worst slack of the layout estimate, which buffers high-fanout nets as
# placement will, so it reads closer to the placed design than wns_ps.
set estimate_wns ""
set report [open $out/estimate.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^Path from .* slack (-?[\d.]+)$} $line -> slack]} {
    if {$estimate_wns eq "" || $slack < $estimate_wns} { set estimate_wns $slack }
  }
}
close $report
if {$estimate_wns eq ""} {
  error "no path was found in $out/estimate.rpt"
}

set cells [dict get $results cells]
set summary [open $out/summary.txt w]
puts $summary [format "%-12s %s" lanes $lanes]
puts $summary [format "%-12s %s" cells $cells]
puts $summary [format "%-12s %s" registers [dict get $results registers]]
puts $summary [format "%-12s %s" area_um2 [dict get $results area]]
puts $summary [format "%-12s %s" wns_ps [dict get $results {worst slack}]]
puts $summary [format "%-12s %s" tns_ps [dict get $results {total negative slack}]]
puts $summary [format "%-12s %s" est_wns_ps $estimate_wns]
foreach flavour {L SL R macro} {
  puts $summary [format "%-12s %d" cells_$flavour [dict get $counts $flavour]]
}
puts $summary [format "%-12s %.3f" slvt_share [expr {double([dict get $counts SL]) / $cells}]]
close $summary
