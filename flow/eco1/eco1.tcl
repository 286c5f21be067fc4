# ============================================================================
# eco1.tcl : ECO 1, STALL_CYCLES, on the routed release database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set db    [ord::get_db]

# Patch data: cells, nets and boundaries of the changed cones
source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Cells and nets of the patch are named apart from the release's and from
# each other: eco1_cell_N and eco1_net_N after the netlist's own numbers.
proc eco_name { name kind } {
  return "eco1_${kind}_[string trim $name _]"
}

proc inst_of { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco1: $name is not in the database"
  }
  return $inst
}

proc centre_of { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The nets of a source's buffer tree: its own net and every net that
# release buffers alone drive from it. The ECO's own buffers are left out,
# since a load moved behind its own buffer would close a loop.
proc buffer_tree { net } {
  global release
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_buffer $inst] && [dict exists $release [$inst getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc driver_place { net } {
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    return [centre_of [list [$driver getInst]]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Buffers back to the clock port, or -1 where anything else drives
proc clock_depth { net port } {
  set depth 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return $depth
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![is_buffer [$driver getInst]] } {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return -1
}

# ----------------------------------------------------------------------------
# Release state
# ----------------------------------------------------------------------------

set release {}
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco1: release database with [dict size $release] cells"

# Fill cells are taken out for legalization and put back after it wherever
# no new cell stands, so that the release's fill is kept outside the ECO's
# own sites.
source $::env(ECO_FILL_TCL)
set release_fill [fill_cells]
remove_fillers
global_route -start_incremental

# The counter sits beside PASS_CYCLES in the control unit.
set anchor_cells {}
foreach inst [$block getInsts] {
  if { [string match $::env(ECO_ANCHOR) [$inst getName]] } {
    lappend anchor_cells $inst
  }
}
if { [llength $anchor_cells] == 0 } {
  error "eco1: no cell matches $::env(ECO_ANCHOR)"
}
set anchor [centre_of $anchor_cells]
puts "eco1: anchor [llength $anchor_cells] cells of $::env(ECO_ANCHOR) at $anchor"

# ----------------------------------------------------------------------------
# Added registers and gates
# ----------------------------------------------------------------------------

# scan_en as the new cells see it: past its port buffer, on the net of its
# buffer tree nearest the anchor
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
    set scan_enable [[[$iterm getInst] findITerm Y] getNet]
  }
}
set best ""
foreach net [buffer_tree $scan_enable] {
  set far [distance $anchor [driver_place $net]]
  if { $best eq "" || $far < $best } {
    set nearest_scan_enable $net
    set best $far
  }
}
puts "eco1: scan_en taken from [$nearest_scan_enable getName]"
set added {}
set new_nets {}

# The new scan enables hang on one buffer of their own, so that the scan_en
# tree sees one pin more.
set scan_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SCAN_BUFFER)] eco1_cell_scan_enable]
$scan_buffer setLocation {*}$anchor
$scan_buffer setPlacementStatus PLACED
[$scan_buffer findITerm A] connect $nearest_scan_enable
set scan_enable [odb::dbNet_create $block eco1_net_scan_enable]
[$scan_buffer findITerm Y] connect $scan_enable
lappend added $scan_buffer
lappend new_nets $scan_enable

# Every register is the scan twin of the flop that synthesis chose. Its name
# carries the bus brackets escaped, as the release's register names do, so
# that DEF, netlist and SPEF name it alike.
proc database_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

foreach entry $patch_added_registers {
  set name [database_name [lindex $entry 0]]
  set master [lindex $entry 1]
  if { ![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_} $master -> edge drive] } {
    error "eco1: $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L] $name]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added $inst
}

foreach entry $patch_added_gates {
  set name [database_name [lindex $entry 0]]
  set inst [odb::dbInst_create $block [$db findMaster [lindex $entry 1]] $name]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added $inst
}

foreach entry $patch_cells {
  set inst [odb::dbInst_create $block [$db findMaster [lindex $entry 1]] [eco_name [lindex $entry 0] cell]]
  $inst setLocation {*}$anchor
  $inst setPlacementStatus PLACED
  lappend added $inst
}
puts "eco1: [llength $added] cells added"

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Boundaries of the cones map to release nets: a register's output, a
# port past its buffer, or an added register's output.
set boundary {}
foreach entry $patch_boundaries {
  dict set boundary [lindex $entry 0] [lrange $entry 1 end]
}

proc release_net { net } {
  global block boundary
  lassign [dict get $boundary $net] kind name pin
  switch -- $kind {
    release {
      set iterm [[inst_of $name] findITerm $pin]
      set found [$iterm getNet]
      if { $found == "NULL" } {
        set found [odb::dbNet_create $block "[eco_name [string map {[ _ ] _ . _ $ _} $name] net]_$pin"]
        $iterm connect $found
      }
      return $found
    }
    port {
      set bterm [$block findBTerm $name]
      set found [$bterm getNet]
      foreach iterm [$found getITerms] {
        if { [$iterm isInputSignal] && [is_buffer [$iterm getInst]] } {
          return [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      return $found
    }
    added {
      return ""
    }
    default {
      error "eco1: boundary $net is a $kind, which the script does not connect"
    }
  }
}

# Every netlist net of the patch gets one database net.
set net_of {}
proc net_for { net } {
  global block net_of boundary new_nets
  if { [dict exists $net_of $net] } {
    return [dict get $net_of $net]
  }
  set found ""
  if { [dict exists $boundary $net] } {
    set found [release_net $net]
  }
  if { $found eq "" } {
    set found [odb::dbNet_create $block [eco_name [string map {[ _ ] _ . _ $ _} $net] net]]
    lappend new_nets $found
  }
  dict set net_of $net $found
  return $found
}

set clock_pins {}
proc connect_cell { inst pins } {
  global clock_pins
  foreach {pin net} $pins {
    if { $pin eq "CLK" } {
      lappend clock_pins [list $inst $net]
      continue
    }
    if { $net eq "" } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" } {
      error "eco1: [$inst getName] has no pin $pin"
    }
    $iterm connect [net_for $net]
  }
}

foreach entry [concat $patch_added_registers $patch_added_gates] {
  connect_cell [inst_of [database_name [lindex $entry 0]]] [lrange $entry 2 end]
}
foreach entry $patch_cells {
  connect_cell [inst_of [eco_name [lindex $entry 0] cell]] [lrange $entry 2 end]
}

# Changed registers take their new data input.
set old_inputs {}
foreach entry $patch_changed_registers {
  lassign $entry name net
  set iterm [[inst_of $name] findITerm D]
  lappend old_inputs [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_for $net]
}
puts "eco1: [llength $patch_changed_registers] registers changed, [llength $new_nets] nets added"

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

# Cells of the old cones that now drive nothing are removed, back to the
# registers and ports.
set removed {}
set pending {}
foreach net $old_inputs {
  lappend pending [$net getName]
}
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] } {
    continue
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      incr outputs
    }
  }
  if { $outputs > 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input != "NULL" && ![$input isSpecial] } {
      lappend pending [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco1: [llength $removed] dead cells removed"
set removed_file [open $::env(REPORTS_DIR)/eco1_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Ungated clk nets: buffers alone lie between each and the port.
set clock_port $::env(ECO_CLOCK)
set tree {}
foreach net [buffer_tree [[$block findBTerm $clock_port] getNet]] {
  dict set tree [$net getName] [clock_depth $net $clock_port]
}

# The release's own clock gates are tapped at one depth of the tree, the
# most common among the RTL's gates on this clock.
set depths {}
foreach inst [$block getInsts] {
  if { [string match $::env(ECO_RELEASE_GATES) [$inst getName]] && [dict size $release] > 0
       && [dict exists $release [$inst getName]] } {
    set net [[$inst findITerm CLK] getNet]
    if { [dict exists $tree [$net getName]] } {
      dict incr depths [dict get $tree [$net getName]]
    }
  }
}
set tap_depth ""
set best 0
dict for {depth count} $depths {
  if { $count > $best } {
    set tap_depth $depth
    set best $count
  }
}
if { $tap_depth eq "" } {
  error "eco1: no release gate matching $::env(ECO_RELEASE_GATES) is on $clock_port"
}
puts "eco1: release gates on $clock_port tapped at depth $tap_depth ($best of [tcl::mathop::+ {*}[dict values $depths]])"

proc nearest_tree_net { place wanted } {
  global block tree
  set found ""
  set best ""
  dict for {name depth} $tree {
    set net [$block findNet $name]
    if { ![{*}$wanted $net $depth] } {
      continue
    }
    set far [distance $place [driver_place $net]]
    if { $best eq "" || $far < $best } {
      set found $net
      set best $far
    }
  }
  if { $found eq "" } {
    error "eco1: no clock net fits"
  }
  return $found
}

proc at_depth { depth net net_depth } {
  return [expr {$net_depth == $depth}]
}

# A leaf net has register clock pins on it.
proc is_leaf { net net_depth } {
  if { $net_depth < 0 } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]
         && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set leaf_buffer ""
foreach item $clock_pins {
  lassign $item inst net
  set iterm [$inst findITerm CLK]
  if { $net eq $clock_port } {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set tap [nearest_tree_net $anchor [list at_depth $tap_depth]]
      puts "eco1: gate [$inst getName] tapped on [$tap getName] at depth $tap_depth"
    } else {
      set tap [nearest_tree_net $anchor is_leaf]
      puts "eco1: register [$inst getName] on leaf [$tap getName]"
    }
    $iterm connect $tap
  } else {
    # Behind an added gate: one leaf buffer between the gate and its flops
    set gate_net [net_for $net]
    if { $leaf_buffer eq "" } {
      set leaf_buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_LEAF_BUFFER)] eco1_cell_clock_leaf]
      $leaf_buffer setLocation {*}$anchor
      $leaf_buffer setPlacementStatus PLACED
      lappend added $leaf_buffer
      [$leaf_buffer findITerm A] connect $gate_net
      set leaf_net [odb::dbNet_create $block eco1_net_clock_leaf]
      [$leaf_buffer findITerm Y] connect $leaf_net
      lappend new_nets $leaf_net
    }
    $iterm connect $leaf_net
  }
}
foreach net $new_nets {
  if { [$net getName] eq "eco1_net_clock_leaf" } {
    $net setSigType CLOCK
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A scan flop's clock port, through buffers and gates
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    if { [string match ICG* [[$cell getMaster] getName]] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [is_buffer $cell] } {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The next scan input that a net reaches, through buffers
proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
    if { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      set next [next_scan_input [[$inst findITerm Y] getNet]]
      if { $next ne "" } {
        return $next
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      return $bterm
    }
  }
  return ""
}

proc trace_chain { index } {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set next [next_scan_input $net]
    if { $next eq "" } {
      foreach iterm [$net getITerms] {
        puts "eco1: chain $index at [$net getName]: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
      }
      error "eco1: chain $index stops after [llength $flops] flops"
    }
    if { [string match *BTerm* $next] || [catch {$next getInst}] } {
      return $flops
    }
    set flop [$next getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
}

set chain_count $::env(SCAN_CHAINS)
set new_flops {}
foreach inst $added {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend new_flops $inst
  }
}

# The flops join the chain with the nearest flop among chains whose flops
# are all on the ECO's clock.
set target ""
set after ""
set best ""
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [trace_chain $index]
  set clocks {}
  foreach flop $flops {
    dict set clocks [clock_source $flop] 1
  }
  if { [dict keys $clocks] ne [list $clock_port] } {
    puts "eco1: chain $index is on [dict keys $clocks], not joined"
    continue
  }
  foreach flop $flops {
    set far [distance $anchor [centre_of [list $flop]]]
    if { $best eq "" || $far < $best } {
      set target $index
      set after $flop
      set best $far
    }
  }
}
if { $target eq "" } {
  error "eco1: no chain is on $clock_port alone"
}

# Stitch behind that flop, in the order of the netlist's bit names
set link_net [[$after findITerm QN] getNet]
set next [next_scan_input $link_net]
set previous $link_net
foreach flop [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $new_flops] {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  set output [[$flop findITerm QN] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "[eco_name [string map {[ _ ] _ . _ $ _} [$flop getName]] net]_scan_q"]
    [$flop findITerm QN] connect $output
    lappend new_nets $output
  }
  set previous $output
}
if { [string match *BTerm* $next] } {
  error "eco1: chain $target ends behind [$after getName], which the script does not rewire"
}
# The stage that followed the flop now follows the last new flop.
set next_inst [$next getInst]
set next_pin [[$next getMTerm] getName]
set first_net [$next getNet]
if { $first_net != $link_net } {
  # A buffer stands between: move its input
  set next [[$first_net getFirstOutput] getInst]
  set buffer_input [$next findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
} else {
  $next disconnect
  $next connect $previous
}
puts "eco1: [llength $new_flops] flops stitched into chain $target behind [$after getName]"

# Gate test enables follow scan_en.
foreach inst $added {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# New cells start at the mean place of what they connect to, a few rounds
# over the cone, then are legalized with every release cell locked.
proc neighbours_place { inst } {
  global release
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $inst } {
        lappend places [centre_of [list [$other getInst]]]
      }
    }
  }
  return $places
}

for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    if { [$inst getName] eq "eco1_cell_clock_leaf" || [string match ICG* [[$inst getMaster] getName]]
         || [string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set places [neighbours_place $inst]
    if { [llength $places] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
  }
}

# The cone of the read multiplexer reads registers all over the die, so the
# mean places alone heap it in one spot, where the router could not close.
# The placer then spreads the new cells among the locked release cells to
# the release's density, with no change to the netlist.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $release [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco1: [llength $locked] release cells locked for placement"
global_placement -incremental -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0
detailed_placement
set shift 0
foreach inst $added {
  set shift [expr {max($shift, [distance [centre_of [list $inst]] $anchor])}]
}
puts [format "eco1: new cells placed within %.1f um of the anchor" [expr {$shift / 1000.0}]]

# Boundary loads move to the nearest net of their source's buffer tree.
set moved_loads 0
foreach entry $patch_boundaries {
  set net [lindex $entry 0]
  if { [lindex $entry 1] ni {release port} } {
    continue
  }
  set root [dict get $net_of $net]
  set nets [buffer_tree $root]
  if { [llength $nets] < 2 } {
    continue
  }
  foreach iterm [$root getITerms] {
    if { ![$iterm isInputSignal] || [dict exists $release [[$iterm getInst] getName]] } {
      continue
    }
    set place [centre_of [list [$iterm getInst]]]
    set nearest $root
    set best [distance $place [driver_place $root]]
    foreach candidate $nets {
      set far [distance $place [driver_place $candidate]]
      if { $far < $best } {
        set nearest $candidate
        set best $far
      }
    }
    if { $nearest != $root } {
      $iterm disconnect
      $iterm connect $nearest
      incr moved_loads
    }
  }
}
puts "eco1: $moved_loads new loads moved onto nearer nets of their source's buffer tree"

# A release net whose own paths have little setup slack takes its new
# loads through one buffer at its driver, so that those paths see one small
# pin and a short stub instead of the read multiplexer's wires.
set isolated 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![dict exists $release [[$driver getInst] getName]] } {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![dict exists $release [[$iterm getInst] getName]] } {
      lappend new_loads $iterm
    }
  }
  if { [llength $new_loads] == 0 } {
    continue
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if { $slack eq "" || $slack eq "INF" || $slack >= $::env(ECO_ISOLATE_SLACK) } {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_ISOLATE_BUFFER)] "eco1_cell_isolate_$isolated"]
  $buffer setLocation {*}[centre_of [list [$driver getInst]]]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "eco1_net_isolate_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend added $buffer
  lappend new_nets $output
  incr isolated
}
detailed_placement
puts "eco1: $isolated release nets with under $::env(ECO_ISOLATE_SLACK) ps of setup slack take their new loads through a buffer"

# ----------------------------------------------------------------------------
# Leaf buffer size
# ----------------------------------------------------------------------------

# The gated flops must arrive inside the release's spread of clk arrivals
# with sharp edges. Of the sizes whose slew at the flops is within
# ECO_CLOCK_SLEW at SS and whose arrivals lie inside the spread, the leaf
# buffer takes the one whose mean arrival lies nearest the release's mean.
# BUFx2 put the flops inside the spread with 127 ps of slew at SS, 92 ps at
# TT, over sign-off's 60 ps (run full_g), and BUFx4f, the first size sharp
# enough, put them 12 ps ahead of it (run full_h). Where no size alone does
# both, a driver buffer (ECO_LEAF_DRIVER) goes between the gate and the leaf
# buffer to delay the sharp sizes, and the sizes are tried again. Release
# nets keep their extracted parasitics, and nets that the ECO made or
# changed are estimated from the placement.
set release_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks $clock_port]] {
  if { [dict exists $release [get_full_name [get_cells -of_objects $pin]]] } {
    lappend release_arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$release_arrivals] / [llength $release_arrivals]}]
set low  [tcl::mathfunc::min {*}$release_arrivals]
set high [tcl::mathfunc::max {*}$release_arrivals]
puts [format "eco1: release clk arrivals %.1f to %.1f ps, mean %.1f ps" $low $high $mean]

# Size of the leaf buffer that fits, or "" if none does
proc choose_leaf_size { leaf_buffer label } {
  global low high mean
  set chosen ""
  set best ""
  foreach master $::env(ECO_LEAF_SIZES) {
    replace_cell [get_cells [$leaf_buffer getName]] [get_lib_cells $master]
    set arrivals {}
    set slew 0
    foreach iterm [[[$leaf_buffer findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        lappend arrivals [get_property $pin arrival_max_rise]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
      }
    }
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    set sharp  [expr {$slew <= $::env(ECO_CLOCK_SLEW)}]
    set inside [expr {$first >= $low && $last <= $high}]
    set verdict [expr {!$sharp ? ", too slow" : (!$inside ? ", outside the spread" : "")}]
    puts [format "eco1: leaf buffer %-22s%s gated flops %.1f to %.1f ps, slew %.1f ps%s" $master $label \
      $first $last $slew $verdict]
    if { $sharp && $inside && ($best eq "" || abs($average - $mean) < $best) } {
      set chosen $master
      set best [expr {abs($average - $mean)}]
    }
  }
  return $chosen
}

if { $leaf_buffer ne "" } {
  set chosen [choose_leaf_size $leaf_buffer ""]
  if { $chosen eq "" } {
    set driver [odb::dbInst_create $block [$db findMaster $::env(ECO_LEAF_DRIVER)] eco1_cell_clock_driver]
    $driver setLocation {*}[$leaf_buffer getLocation]
    $driver setPlacementStatus PLACED
    lappend added $driver
    set driver_net [odb::dbNet_create $block eco1_net_clock_driver]
    $driver_net setSigType CLOCK
    lappend new_nets $driver_net
    set leaf_input [$leaf_buffer findITerm A]
    set gate_net [$leaf_input getNet]
    $leaf_input disconnect
    [$driver findITerm A] connect $gate_net
    [$driver findITerm Y] connect $driver_net
    $leaf_input connect $driver_net
    set chosen [choose_leaf_size $leaf_buffer " behind $::env(ECO_LEAF_DRIVER)"]
  }
  if { $chosen eq "" } {
    error "eco1: no leaf buffer size puts the gated flops inside the release's clk spread within $::env(ECO_CLOCK_SLEW) ps of slew"
  }
  replace_cell [get_cells [$leaf_buffer getName]] [get_lib_cells $chosen]
  puts "eco1: leaf buffer $chosen"
}

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------

# Only the new nets' slew and load are repaired here, with release cells
# held. Setup and hold are repaired after routing, on the extracted layout,
# because the placement estimate misreads the routed clock tree.
foreach inst $locked {
  set_dont_touch [get_cells [$inst getName]]
}
if { $leaf_buffer ne "" } {
  set_dont_touch [get_cells "eco1_cell_clock_*"]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
foreach inst $locked {
  unset_dont_touch [get_cells [$inst getName]]
  $inst setPlacementStatus PLACED
}
if { $leaf_buffer ne "" } {
  unset_dont_touch [get_cells "eco1_cell_clock_*"]
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets at added, changed or rewired pins lose their wires and are routed
# again with the rest kept.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $release $name]
       && [lrange [dict get $release $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $patch_changed_registers {
  set net [[[inst_of [lindex $entry 0]] findITerm D] getNet]
  dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco1_drc.rpt -droute_end_iter 64 -verbose 1

restore_fill $release_fill $release $::env(REPORTS_DIR)/eco1_removed.txt eco1_fill_
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Scan record
# ----------------------------------------------------------------------------

for {set index 0} {$index < $chain_count} {incr index} {
  set flops [trace_chain $index]
  puts [format "scan_stitch: chain %2d on %-8s %5d flops, from %s to %s" $index \
    [clock_source [lindex $flops 0]] [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Cells that the release does not have, fill aside
set added_file [open $::env(REPORTS_DIR)/eco1_added.txt w]
set count 0
foreach inst [$block getInsts] {
  if { ![dict exists $release [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    puts $added_file [$inst getName]
    incr count
  }
}
close $added_file
puts "eco1: $count cells added in all, fill aside"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "SCRIPT DONE"
