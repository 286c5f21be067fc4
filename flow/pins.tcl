# ============================================================================
# pins.tcl : port placement by interface
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

proc port_names { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc edge_span { edge from to length } {
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Point stream: west edge, level with the selector and the feature store
set point_ports [port_names s_pt_*]
set_io_pin_constraint -pin_names $point_ports -region [edge_span left 0.30 0.70 $die_height]
set_io_pin_constraint -pin_names $point_ports -group -order

# Feature stream: north edge above the selector and the feature store
set feature_ports [port_names m_feat_*]
set_io_pin_constraint -pin_names $feature_ports -region [edge_span top 0.04 0.36 $die_width]
set_io_pin_constraint -pin_names $feature_ports -group -order

# Map fill: north edge over the north bank row, whose map fill logic
# feeds both rows from the centre
set map_ports [port_names s_map_*]
set_io_pin_constraint -pin_names $map_ports -region [edge_span top 0.46 0.86 $die_width]
set_io_pin_constraint -pin_names $map_ports -group -order

# Clocks and resets: south edge at the southwest corner
set clock_ports {clk lite_clk rst_n lite_rst_n}
set_io_pin_constraint -pin_names $clock_ports -region [edge_span bottom 0.005 0.03 $die_width]
set_io_pin_constraint -pin_names $clock_ports -group -order

# Scan: south edge west of the south bank row, each chain's input beside its
# output
set scan_ports {scan_en}
foreach port [port_names scan_in*] {
  regexp {\[([0-9]+)\]} $port -> index
  lappend scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -pin_names $scan_ports -region [edge_span bottom 0.06 0.36 $die_width]
set_io_pin_constraint -pin_names $scan_ports -group -order

# AXI4-Lite and interrupt: south edge towards the southeast corner, beside
# the register block
set lite_ports [concat [port_names s_axil_*] irq]
set_io_pin_constraint -pin_names $lite_ports -region [edge_span bottom 0.64 0.995 $die_width]
set_io_pin_constraint -pin_names $lite_ports -group -order

place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# Fixed, so that the flow's own pin placement after global placement
# leaves them where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
