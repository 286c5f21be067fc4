# ============================================================================
# routed_image.tcl : picture of the routed design
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)

# The straps, rails and supply pins would cover the signal wires, so the
# copy read here loses its grid.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Clock nets in their own colour
gui::set_display_controls "Instances/StdCells/*" visible false
select -type Net -highlight 0 -name "clk*"
select -type Net -highlight 1 -name "lite_clk*"

save_image -resolution 0.25 $::env(IMAGE)
