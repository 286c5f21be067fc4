# ============================================================================
# route.tcl : ECO 2's touched nets routed with every other net fixed
# ============================================================================

# Read from DEF, every net but the touched ones becomes a special net with
# its wires as special wires, so that neither router moves it. The touched
# nets, which have no wiring, are then the only nets to route, on M2 to M4.

foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF)

set block [ord::get_db_block]
set touched [dict create]
foreach name [split [string trim [read [open $::env(ROUTE_TOUCHED)]]] "\n"] {
  dict set touched [lindex $name 0] 1
}

proc hold_net { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    $net setSpecial
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set held 0
set shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
puts "eco2: $held nets held as special wiring, $shapes shapes"

set open_nets 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    incr open_nets
  }
}
puts "eco2: $open_nets nets to route"

set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 64 -verbose 1

write_def $::env(ROUTE_OUT)
puts "SCRIPT DONE"
