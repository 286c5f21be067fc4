# ============================================================================
# spares.tcl : spare cell clusters, after global placement
# ============================================================================

# Sourced after global placement and before detailed placement, ahead of the
# scan stitch, so that the spare flops join the chains of their clock. Every
# figure derives from the core, the rows, the macros and their halos, the
# placement blockages and the clock ports, all found by query:
#
# - A grid of about SPARE_PITCH um spans the core. Each grid point takes a
#   cluster where the cluster's box lies on rows and clear of every macro
#   halo and placement blockage, moved by up to half a pitch where the point
#   itself is not free.
# - A group of SPARE_REGISTER_CLUSTERS clusters sits among the registers of
#   SPARE_REGISTER_CLOCK, and grid points nearer to it than a pitch are
#   dropped.
# - A cluster holds the mix of SPARE_MIX: gates with their inputs on the
#   cluster's tie cells, their outputs open and dont_touch; flip-flops of the
#   design's scan form with the data input tied low, the scan enable on
#   scan_en and the clock pin on the ungated net of their clock (the register
#   clock in the register group, SPARE_CLOCK elsewhere), left free so that
#   the tree takes them as sinks.
#
# Names are spare_cNN_FUNCTIONk, one number a cluster.

# The flow sources this script inside a procedure: what the procedures
# below share is global.
global rows rows_at row_height site_width keepouts cluster_width cluster_rows \
       core_x0 core_y0 offsets

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set pitch           $::env(SPARE_PITCH)
set register_count  $::env(SPARE_REGISTER_CLUSTERS)
set register_clock  $::env(SPARE_REGISTER_CLOCK)
set base_clock      $::env(SPARE_CLOCK)

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# Function name, master, count, input tie (lo or hi). The flip-flop's scan
# pins are stitched later; its D takes the low tie.
set mix {}
foreach {function count tie} $::env(SPARE_MIX) {
  set master_name [dict get $::env(SPARE_MASTERS) $function]
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "spares: no master $master_name for $function"
  }
  lappend mix [list $function $master $count $tie]
}
set tie_hi [$db findMaster $::env(SPARE_TIE_HI)]
set tie_lo [$db findMaster $::env(SPARE_TIE_LO)]
if { $tie_hi == "NULL" || $tie_lo == "NULL" } {
  error "spares: no tie masters $::env(SPARE_TIE_HI) $::env(SPARE_TIE_LO)"
}

# Rows of the cluster: cells are dealt out to the row with the least width
# so far, widest first, so that the cluster is about square in sites.
set cells {}
foreach entry $mix {
  lassign $entry function master count tie
  for {set k 0} {$k < $count} {incr k} {
    lappend cells [list "${function}$k" $master $tie]
  }
}
lappend cells [list tiehi $tie_hi none] [list tielo $tie_lo none]
set cells [lsort -decreasing -real -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $cells]

set cluster_rows $::env(SPARE_ROWS)
set row_cells {}
set row_width {}
for {set r 0} {$r < $cluster_rows} {incr r} {
  lappend row_cells {}
  lappend row_width 0
}
foreach cell $cells {
  set least 0
  for {set r 1} {$r < $cluster_rows} {incr r} {
    if { [lindex $row_width $r] < [lindex $row_width $least] } {
      set least $r
    }
  }
  lset row_cells $least [concat [lindex $row_cells $least] [list $cell]]
  lset row_width $least [expr {[lindex $row_width $least] + [[lindex $cell 1] getWidth]}]
}
set cluster_width 0
foreach width $row_width {
  set cluster_width [expr {max($cluster_width, $width)}]
}

# ----------------------------------------------------------------------------
# Free space: rows, halos and blockages
# ----------------------------------------------------------------------------

set rows {}
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  set row_height [expr {[$box yMax] - [$box yMin]}]
  set site_width [[$row getSite] getWidth]
}
if { [llength $rows] == 0 } {
  error "spares: the block has no rows"
}

set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo == "NULL" } {
    set left 0; set bottom 0; set right 0; set top 0
  } else {
    set left [$halo xMin]; set bottom [$halo yMin]; set right [$halo xMax]; set top [$halo yMax]
  }
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                         [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The first row at or above y, and whether the cluster's rows cover x0..x1
proc row_at { y } {
  return [lindex [dict get $::rows_at $y] 0]
}

set rows_at [dict create]
foreach row $rows {
  dict lappend rows_at [lindex $row 1] $row
}

proc cluster_free { x0 y0 } {
  set x1 [expr {$x0 + $::cluster_width}]
  set y1 [expr {$y0 + $::cluster_rows * $::row_height}]
  foreach keepout $::keepouts {
    if { [overlaps [list $x0 $y0 $x1 $y1] $keepout] } {
      return 0
    }
  }
  for {set r 0} {$r < $::cluster_rows} {incr r} {
    set y [expr {$y0 + $r * $::row_height}]
    set covered 0
    if { ![dict exists $::rows_at $y] } {
      return 0
    }
    foreach row [dict get $::rows_at $y] {
      if { [lindex $row 1] == $y && [lindex $row 0] <= $x0 && [lindex $row 2] >= $x1 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Lower left corner of a cluster centred near x, y, on the site and row grid
proc snapped { x y } {
  set x0 [expr {$x - $::cluster_width / 2}]
  set y0 [expr {$y - $::cluster_rows * $::row_height / 2}]
  set x0 [expr {$::core_x0 + round(double($x0 - $::core_x0) / $::site_width) * $::site_width}]
  set y0 [expr {$::core_y0 + round(double($y0 - $::core_y0) / $::row_height) * $::row_height}]
  return [list $x0 $y0]
}

# Offsets within half a pitch, nearest first, on a step of four rows
set search_step [expr {4 * $row_height}]
set reach [expr {round($pitch * $dbu) / 2}]
set offsets {}
set n [expr {int(ceil(double($reach) / $search_step))}]
for {set i -$n} {$i <= $n} {incr i} {
  for {set j -$n} {$j <= $n} {incr j} {
    set distance [expr {hypot($i, $j) * $search_step}]
    if { $distance <= $reach } {
      lappend offsets [list $distance [expr {$i * $search_step}] [expr {$j * $search_step}]]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

# The free cluster position nearest to x, y within half a pitch, or ""
proc free_near { x y } {
  foreach offset $::offsets {
    lassign $offset distance dx dy
    lassign [snapped [expr {$x + $dx}] [expr {$y + $dy}]] x0 y0
    if { [cluster_free $x0 $y0] } {
      return [list $x0 $y0]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# The ungated net of a clock is its port's net, which holds the ungated
# flops until the tree is built.
proc clock_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "spares: no net on clock port $port"
  }
  return [$bterm getNet]
}
set base_net     [clock_net $base_clock]
set register_net [clock_net $register_clock]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "spares: scan_en has no net"
}

# ----------------------------------------------------------------------------
# Register group
# ----------------------------------------------------------------------------

# Flip-flops on the register clock's port net and behind its clock gates
proc on_clock { iterm port } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr {[$bterm getName] == $port}]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

set register_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin != "NULL" && [on_clock $clock_pin $register_clock] } {
    set box [$inst getBBox]
    lappend register_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if { [llength $register_points] == 0 } {
  error "spares: no flip-flop on $register_clock"
}

# The group is centred on the registers' centroid, in a square of
# register_count clusters a pitch of a quarter of the grid's apart.
set sum_x 0
set sum_y 0
foreach point $register_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre_x [expr {$sum_x / [llength $register_points]}]
set centre_y [expr {$sum_y / [llength $register_points]}]
set grid_pitch [expr {round($pitch * $dbu)}]
set group_pitch [expr {$grid_pitch / 4}]
set side [expr {int(ceil(sqrt($register_count)))}]

set positions {}
set taken {}
for {set k 0} {$k < $register_count} {incr k} {
  set x [expr {$centre_x + ($k % $side - ($side - 1) / 2.0) * $group_pitch}]
  set y [expr {$centre_y + ($k / $side - ($side - 1) / 2.0) * $group_pitch}]
  set spot [free_near $x $y]
  if { $spot == "" } {
    error [format "spares: no free place for register cluster %d near %.2f %.2f" $k \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  # Group clusters must not overlap each other
  foreach other $taken {
    if { [overlaps [list {*}$spot [expr {[lindex $spot 0] + $cluster_width}] \
                      [expr {[lindex $spot 1] + $cluster_rows * $row_height}]] \
                   [list {*}$other [expr {[lindex $other 0] + $cluster_width}] \
                      [expr {[lindex $other 1] + $cluster_rows * $row_height}]]] } {
      error "spares: register clusters overlap near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
  }
  lappend taken $spot
  lappend positions [list register {*}$spot]

  # Later clusters keep off this one, where the free rows near the centroid
  # are few and two points of the group would take the same place.
  lappend keepouts [list {*}$spot [expr {[lindex $spot 0] + $cluster_width}] \
                      [expr {[lindex $spot 1] + $cluster_rows * $row_height}]]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

set nx [expr {max(1, int(round(double($core_x1 - $core_x0) / $grid_pitch)))}]
set ny [expr {max(1, int(round(double($core_y1 - $core_y0) / $grid_pitch)))}]
set step_x [expr {double($core_x1 - $core_x0) / $nx}]
set step_y [expr {double($core_y1 - $core_y0) / $ny}]
set dropped_near_group 0
set dropped_no_room 0
for {set j 0} {$j < $ny} {incr j} {
  for {set i 0} {$i < $nx} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $step_y}]
    if { hypot($x - $centre_x, $y - $centre_y) < $grid_pitch } {
      incr dropped_near_group
      continue
    }
    set spot [free_near $x $y]
    if { $spot == "" } {
      incr dropped_no_room
      continue
    }
    lappend positions [list base {*}$spot]
  }
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "spares: net $name exists"
  }
  return $net
}

set index 0
set count 0
set area 0
foreach position $positions {
  lassign $position kind x0 y0
  set prefix [format "spare_c%02d" $index]
  if { $kind == "register" } {
    set clock_net $register_net
  } else {
    set clock_net $base_net
  }
  set hi_net [new_net "${prefix}_hi"]
  set lo_net [new_net "${prefix}_lo"]
  for {set r 0} {$r < $cluster_rows} {incr r} {
    set y [expr {$y0 + $r * $row_height}]
    set orientation [lindex [row_at $y] 4]
    set x $x0
    foreach cell [lindex $row_cells $r] {
      lassign $cell name master tie
      set inst [odb::dbInst_create $block $master "${prefix}_$name"]
      if { $inst == "NULL" } {
        error "spares: instance ${prefix}_$name exists"
      }
      $inst setOrient $orientation
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      if { $name == "tiehi" } {
        [$inst findITerm H] connect $hi_net
        $inst setDoNotTouch 1
        continue
      }
      if { $name == "tielo" } {
        [$inst findITerm L] connect $lo_net
        $inst setDoNotTouch 1
        continue
      }
      if { [$master isSequential] } {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $lo_net
        [$inst findITerm SE] connect $scan_enable
        continue
      }
      set tie_net [expr {$tie == "hi" ? $hi_net : $lo_net}]
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $hi_net setDoNotTouch 1
  $lo_net setDoNotTouch 1
  puts [format "spares: %s %-8s at %8.3f %8.3f on %s" $prefix $kind \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [$clock_net getName]]
  incr index
}
global_connect

puts [format "spares: %d clusters (%d in the register group), %d cells, %.1f um2; grid %d x %d of %.2f x %.2f um, %d points dropped beside the group, %d for want of room" \
  $index $register_count $count [expr {$area / double($dbu) / $dbu}] $nx $ny \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dropped_near_group $dropped_no_room]
