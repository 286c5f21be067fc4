# ============================================================================
# port_slack.tcl : worst slack of each port group, flat or top
# ============================================================================

# Sourced by the read-back sessions once the design and its constraints are
# loaded.

set port_groups {
  s_pt_       {s_pt_*}
  s_map_      {s_map_*}
  m_feat_     {m_feat_*}
  s_axil_     {s_axil_*}
  irq         {irq}
  rst_n       {rst_n}
  lite_rst_n  {lite_rst_n}
  scan_       {scan_*}
}

proc worst_path_slack { side ends } {
  set worst ""
  foreach path [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set clock_ports [get_ports {clk lite_clk}]
foreach {group pattern} $port_groups {
  foreach direction {in out} {
    set ports {}
    foreach port [get_ports $pattern] {
      if { [get_property $port direction] eq "${direction}put" && [lsearch $clock_ports $port] < 0 } {
        lappend ports $port
      }
    }
    if { [llength $ports] == 0 } {
      continue
    }
    set ends [expr {$direction eq "in" ? [list -from $ports] : [list -to $ports]}]
    puts [format "slack  %-11s %-3s %3d ports  setup %s  hold %s" $group $direction [llength $ports] \
            [worst_path_slack max $ends] [worst_path_slack min $ends]]
  }
}
