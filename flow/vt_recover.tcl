# ============================================================================
# vt_recover.tcl : SLVT cells back to LVT where their paths keep the margin
# ============================================================================

# Runs on the routed database with its extracted parasitics read. LVT and
# SLVT twins share footprint and pins, so no wire changes. Cells are taken
# from the largest slack down, each swap is kept only while the cell's own
# paths keep the margin, and the worst slack of the design is checked after
# every batch, whose swaps are taken back while it is below its target.
# Clock tree cells, clock gates, flip-flops and physical cells stay as they
# are. Margin in ps from the environment (ECO_RECOVER_MARGIN).

proc vt_recover { margin } {
  set block [ord::get_db_block]
  set start_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set target [expr {min($start_wns, $margin)}]

  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL|ICG|DFF|SDF|DHL|DLL)} $master]} continue
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkload|clk_trunk|sram_clk|lite_clk|clockgate)} $name]} continue
    set slack 1e30
    set clock 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
      set value [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
      if {$value ne "" && $value < $slack} { set slack $value }
    }
    if {$clock || $slack > 1e29} continue
    if {$slack > $margin} { lappend candidates [list $slack $name $master] }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set swapped 0
  set batch {}
  foreach candidate $candidates {
    lassign $candidate - name master
    set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
    set lib_cell [get_lib_cells -quiet */$twin]
    if {$lib_cell eq ""} continue
    set cell [get_cells $name]
    replace_cell $cell $lib_cell
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set value [get_property $pin slack_max]
      if {$value ne "" && $value < $slack} { set slack $value }
    }
    if {$slack < $margin} {
      replace_cell $cell [get_lib_cells */$master]
      continue
    }
    lappend batch [list $name $master]
    incr swapped
    if {[llength $batch] >= 500} {
      set swapped [expr {$swapped - [vt_recover_check $batch $target]}]
      set batch {}
    }
  }
  set swapped [expr {$swapped - [vt_recover_check $batch $target]}]
  puts [format "vt_recover: %d of %d candidates to LVT, worst slack %.2f ps (target %.2f)" \
          $swapped [llength $candidates] [sta::time_sta_ui [sta::worst_slack_cmd max]] $target]
}

# Takes back the batch's swaps, last first, while the worst slack is below
# the target, and returns how many were taken back.
proc vt_recover_check { batch target } {
  set undone 0
  foreach item [lreverse $batch] {
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $target} break
    lassign $item name master
    replace_cell [get_cells $name] [get_lib_cells */$master]
    incr undone
  }
  return $undone
}

vt_recover $::env(ECO_RECOVER_MARGIN)
