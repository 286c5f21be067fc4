# ============================================================================
# macros.tcl : feature store and map bank placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro origins sit on the site grid in x, and in y on the 2.16 um step
# shared by the rows and the M4 tracks, which puts the M4 pins on track.
set site_width 0.054
set row_step 2.16
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap { value step } {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set store_macros [macros_of fakeram_256x128]
set bank_macros  [macros_of fakeram_256x64]
if { [llength $store_macros] != 2 || [llength $bank_macros] != 8 } {
  error "macros: expected 2 fakeram_256x128 and 8 fakeram_256x64, found\
    [llength $store_macros] and [llength $bank_macros]"
}

set store_master [[ord::get_db] findMaster fakeram_256x128]
set bank_master  [[ord::get_db] findMaster fakeram_256x64]
set store_width  [expr {[$store_master getWidth] / double($dbu)}]
set store_height [expr {[$store_master getHeight] / double($dbu)}]
set bank_width   [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height  [expr {[$bank_master getHeight] / double($dbu)}]

# Pins of both macros are on their west edge. MY turns them to the east.

# Feature store
# The two macros stand at the west, centred vertically, with their pin edges
# on one shared channel. A column of selector rows as wide as a channel
# stays free to their west, next to the point stream pins.
set store_x0 [snap [expr {$core_x0 + $channel}] $site_width]
set store_x1 [snap [expr {$store_x0 + $store_width + $channel}] $site_width]
set store_y  [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0 - $store_height) / 2}] $row_step]}]

set placements {}
lappend placements [list [lindex $store_macros 0] $store_x0 $store_y MY]
lappend placements [list [lindex $store_macros 1] $store_x1 $store_y R0]

# Map banks
# Two rows of two facing pairs, flush with the north and the south core
# edge. Each pair faces its own channel, whose mouth opens to the centre
# and holds the pair's lanes. The pairs of a row stand back to back, and the
# first bank abuts the feature store's back, so that no short rows are left
# where their corners overlap.
set bank_x0 [expr {$store_x1 + $store_width}]
set pair_pitch [snap [expr {2 * $bank_width + $channel}] $site_width]
set south_y $core_y0
set north_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $bank_height}] $row_step]}]

foreach row {north south} row_y [list $north_y $south_y] first {0 4} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set x_left  [expr {$bank_x0 + $pair * $pair_pitch}]
    set x_right [snap [expr {$x_left + $bank_width + $channel}] $site_width]
    set index [expr {$first + 2 * $pair}]
    lappend placements [list [lindex $bank_macros $index] $x_left $row_y MY]
    lappend placements [list [lindex $bank_macros [expr {$index + 1}]] $x_right $row_y R0]
  }
}

set east_column [expr {$core_x1 - ($bank_x0 + 2 * $pair_pitch)}]
if { $east_column < $channel } {
  error [format "macros: east column of %.2f um is narrower than a channel" $east_column]
}

foreach placement $placements {
  lassign $placement name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Keep-out
# A halo of one site row pitch on every side cuts the rows back from the
# macro edge, so that every row next to a macro ends in an endcap.
foreach placement $placements {
  set inst [$block findInst [lindex $placement 0]]
  $inst setPlacementStatus FIRM
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
  set location [$inst getLocation]
  puts [format "macros: %-40s %-4s at %8.3f %8.3f" [lindex $placement 0] \
    [$inst getOrient] [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}]]
}
puts [format "macros: channels %.2f um, east column %.2f um" $channel $east_column]
