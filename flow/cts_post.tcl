# ============================================================================
# cts_post.tcl : SRAM clocks, lite_clk balance, port budgets, repair
# ============================================================================

set block [ord::get_db_block]

# Nets of the register tree
# Walk down from the trunk through clock buffers only, so that no SRAM lands
# behind a clock gate.
set tree_nets {}
set pending [list [$block findNet $::clock_trunk_end]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

proc clock_latency {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts_post: no clk arrival at $pin_name"
  }
  return [expr {($early + $late) / 2}]
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]

# SRAM clock pins on the register tree
# Most registers sit behind clock gates, so few leaves of the free-running
# tree lie near an SRAM. Each SRAM gets a buffer of its own, fed from the
# nearby tree net whose arrival plus that buffer comes closest to the mean
# arrival at the registers.
set dbu [$block getDbUnitsPerMicron]
set net_latency {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  dict set net_latency [$net getName] [clock_latency [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
}
foreach item $::sram_clock_pins {
  lassign $item inst_name net_name
  if {$net_name ne "clk"} { error "cts_post: $inst_name was clocked by $net_name, not clk" }
  set iterm [[$block findInst $inst_name] findITerm clk]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_error 1e30
  foreach reach {60 120 250} {
    foreach net $tree_nets {
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance > $reach} continue
      set error [expr {abs([dict get $net_latency [$net getName]] + $::env(CTS_SRAM_BUFFER_DELAY) - $register_mean)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best ne ""} break
  }
  $iterm connect $best
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins [get_pins $inst_name/clk] -location $location \
    -buffer_name sram_clk_buffer -net_name sram_clk
}
estimate_parasitics -placement
foreach item $::sram_clock_pins {
  set inst_name [lindex $item 0]
  puts [format "cts_post: %s clk at %.1f ps, registers at %.1f ps (SS)" $inst_name \
          [clock_latency $inst_name/clk slow] $register_mean]
}

# lite_clk balance
# lite_clk reaches its few registers far sooner than clk reaches its own.
# Buffers of the clock tree's own Vt at its root bring its mean arrival to
# that of clk, taken over SS and FF together, so the crossings between the
# two need no hold padding at either corner.
proc lite_clk_gap {} {
  set gap 0.0
  foreach corner {slow fast} {
    set gap [expr {$gap + ([mean_clock_arrival clk $corner] - [mean_clock_arrival lite_clk $corner]) / 2.0}]
  }
  return $gap
}
set gap [lite_clk_gap]
set count 0
while {$gap > $::env(CTS_LITE_STEP) / 2.0 && $count < 24} {
  insert_buffer -buffer_cell $::env(CTS_LITE_CELL) -net lite_clk -location $::env(CTS_LITE_POINT) \
    -buffer_name lite_clk_delay -net_name lite_clk_delay
  estimate_parasitics -placement
  set gap [lite_clk_gap]
  incr count
}
foreach corner {slow fast} {
  puts [format "cts_post: mean arrival at %s clk %.1f lite_clk %.1f after %d lite_clk buffers" $corner \
          [mean_clock_arrival clk $corner] [mean_clock_arrival lite_clk $corner] $count]
}

# Port budgets and repair
# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival at the registers.
read_sdc $::env(BLOCK_SDC_FILE)

# From here on no repair rebuilds a cone of logic: the sign-off register
# pairing with the RTL leaves points open where later repairs rebuilt cones.
set ::env(SKIP_PIN_SWAP) 1
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
