# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

# The tool's own scan_replace crashes on asap7, and dbInst swapMaster refuses
# masters with more terminals, so each flop is rebuilt: a scan twin of the
# same drive takes its place, name and connections. SE goes to scan_en, SI
# stays open until the chains are stitched after global placement.

# Every twin is LVT, whatever the flavour that synthesis gave the flop,
# because the flops start and end every path and LVT has no share limit.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Flops and their twins
set flops {}
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  set name [$master getName]
  if { [regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL|R)$} $name -> edge drive flavour] } {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
    if { $twin == "NULL" } {
      lappend refused "[$inst getName] ($name, no twin loaded)"
    } else {
      lappend flops [list $inst $twin]
    }
  } elseif { [regexp {^(DFF|DHL|DLL)} $name] } {
    lappend refused "[$inst getName] ($name)"
  }
}
if { [llength $refused] > 0 } {
  foreach line [lrange $refused 0 19] {
    puts "scan_swap: no scan twin for $line"
  }
  error "scan_swap: [llength $refused] sequential cells have no scan twin"
}

# Swap
foreach flop $flops {
  lassign $flop old twin
  set name [$old getName]
  set connections {}
  foreach iterm [$old getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$old getLocation]
  set orientation [$old getOrient]
  set status [$old getPlacementStatus]
  odb::dbInst_destroy $old

  set new [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  if { $status != "NONE" } {
    $new setOrient $orientation
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
}

# Clock gate test enables
# The RTL's own gates take SE from scan_en, maybe through buffers that
# synthesis or the first setup repair put in.
# Gates that synthesis inferred have SE tied low, and are moved onto scan_en
# here so that their registers shift.
proc scan_enable_source { net } {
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
    set master [[$driver getInst] getMaster]
    if { [string match TIELO* [$master getName]] } {
      return tie_low
    }
    if { ![string match BUF* [$master getName]] && ![string match HB* [$master getName]] } {
      return "[$master getName] [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set gates 0
set inferred 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  switch -- [scan_enable_source [$enable getNet]] {
    scan_en {}
    tie_low {
      $enable disconnect
      $enable connect $scan_enable
      incr inferred
    }
    default {
      error "scan_swap: clock gate [$inst getName] has SE neither on scan_en nor tied low ([scan_enable_source [$enable getNet]])"
    }
  }
  incr gates
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if { ![string match TIELO* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan_swap: [llength $flops] flops replaced by scan flops, $gates clock gates on scan_en\
  ($inferred taken off a tie)"
