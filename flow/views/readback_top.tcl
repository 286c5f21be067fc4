# ============================================================================
# readback_top.tcl : block's LEF and Liberty in a test top
# ============================================================================

set top    $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set views  $::env(VIEWS_DIR)
set work   $::env(READBACK_DIR)

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
read_lef $views/$top.lef
read_liberty $views/${top}_${mode}_$corner.lib
read_liberty $::env(READBACK_DRIVER_LIB)
read_verilog $work/top.v
link_design ${top}_top

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The block stands in a die 20 um larger on every side, at a legal origin.
set block [ord::get_db_block]
set instance [$block findInst u_block]
set master [$instance getMaster]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
  -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]] -site $::env(READBACK_SITE)
$instance setOrigin [expr {20 * $units}] [expr {20 * $units}]
$instance setPlacementStatus FIRM

set box [$instance getBBox]
set pins 0
set shapes 0
foreach mterm [$master getMTerms] {
  incr pins
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
}
puts [format "placed  %s %s %.3f x %.3f um at (%.1f, %.1f), %d pins with %d shapes, class %s" \
        [$master getName] [$instance getPlacementStatus] $width $height \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] $pins $shapes [$master getType]]
if { ![$master isBlock] || [$instance getPlacementStatus] ne "FIRM" } {
  puts "FAIL  the block is not placed as a block"
  exit 1
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every signal pin of the LEF must be a pin of the Liberty cell.
set model [get_lib_cells */$top]
set model_pins {}
foreach lib_pin [get_lib_pins -of_objects $model] {
  dict set model_pins [get_property $lib_pin name] 1
}
set missing {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} && ![dict exists $model_pins [$mterm getName]] } {
    lappend missing [$mterm getName]
  }
}
puts "model  [get_full_name $model] with [dict size $model_pins] pins and buses, [llength $missing] LEF pins missing"
if { [llength $missing] > 0 } {
  puts "FAIL  LEF pins without a Liberty pin: [lrange $missing 0 4]"
  exit 1
}

read_sdc $work/top_${mode}_$corner.sdc
source [file join [file dirname [info script]] port_slack.tcl]

# The block's own register-to-register paths stand in the model only as
# the minimum period of its clock pins.
sta::with_output_to_variable text [list report_check_types -min_period -verbose -digits 3]
set periods [regexp -all -inline {(-?[0-9.]+)\s+slack} $text]
set worst ""
foreach {match slack} $periods {
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
  }
}
puts "period  slack [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
