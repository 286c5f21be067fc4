# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|CKINV|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port == "" } {
    lappend unclocked [$inst getName]
  } else {
    dict lappend domains $port $inst
  }
}
if { [llength $unclocked] > 0 } {
  foreach name [lrange $unclocked 0 9] {
    puts "scan_stitch: no clock port behind $name"
  }
  error "scan_stitch: [llength $unclocked] scan flops have no clock port"
}

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------

# Each clock gets at least one chain and the rest go by flop count, so the
# chains come out about equally long.
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
}
set chains_of [dict create]
set given 0
dict for {port flops} $domains {
  set share [expr {max(1, int(floor(double([llength $flops]) * $chain_count / $total)))}]
  dict set chains_of $port $share
  incr given $share
}
while { $given < $chain_count } {
  set longest ""
  set longest_length 0
  dict for {port flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_of $port]}]
    if { $length > $longest_length } {
      set longest $port
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr given
}
if { $given > $chain_count } {
  error "scan_stitch: [dict size $domains] clocks need more than $chain_count chains"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A clock's flops are cut into columns of equal count, one column a chain.
# Each chain climbs the west half of its column and comes back down the east
# half, so that both of its ends lie at the south edge with the scan pins.
proc by_x { a b } {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc by_y { a b } {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

set chains {}
foreach port [lsort [dict keys $domains]] {
  set flops [lsort -command by_x [dict get $domains $port]]
  set columns [dict get $chains_of $port]
  set count [llength $flops]
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set up   [lsort -command by_y [lrange $members 0 [expr {$middle - 1}]]]
    set down [lsort -decreasing -command by_y [lrange $members $middle end]]
    lappend chains [list $port [concat $up $down]]
  }
}

# A chain must not end on a synchronizer, whose first stage would then drive
# scan_out. The design has none today, and such a flop is moved up one place.
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] port flops
  if { [regexp -nocase {sync} [[lindex $flops end] getName]] && [llength $flops] > 1 } {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    lset chains $index [list $port $flops]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Gives the net that an input port reaches past its port buffer, if any.
proc inner_input_net { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      set output [$inst findITerm Y]
      if { [$output getNet] == "NULL" } {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_buffered"]
      }
      return [$output getNet]
    }
  }
  return $net
}

# Drives an output port from a new buffer beside it. The tie cell that held
# the port low, and any port buffer behind it, are removed.
proc drive_output { bterm net } {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  $bterm disconnect
  while { $old != "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1 } {
    set driver [$old getFirstOutput]
    odb::dbNet_destroy $old
    set old "NULL"
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      set old [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif { [string match TIE* $master] } {
      odb::dbInst_destroy $inst
    } else {
      error "scan_stitch: [$bterm getName] is driven by [$inst getName] ($master)"
    }
  }

  regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1} name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${name}_buffer"]
  set port_net [odb::dbNet_create $block "${name}_port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net

  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2000}]
  $buffer setPlacementStatus PLACED
}

set index 0
foreach chain $chains {
  lassign $chain port flops
  set previous [inner_input_net [$block findBTerm "scan_in\[$index\]"]]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  drive_output [$block findBTerm "scan_out\[$index\]"] $previous
  puts [format "scan_stitch: chain %2d on %-8s %5d flops, from %s to %s" $index $port \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
global_connect
puts "scan_stitch: $total scan flops in $index chains"
