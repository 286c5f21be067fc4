# ============================================================================
# rcx.tcl : parasitics of a routed DEF, with OpenROAD's extractor
# ============================================================================

# The extraction that sign-off reads: the platform's rules, with the via
# resistances of the platform's RC settings on the cut layers, which the
# technology LEF leaves at zero. One model serves every corner.
# Environment: RCX_LEFS, RCX_DEF, RCX_RULES, RCX_SET_RC, RCX_SPEF.

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

# set_layer_rc -via lines give kilohms per cut.
set tech [ord::get_db_tech]
set cuts 0
set settings [open $::env(RCX_SET_RC)]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "rcx: no cut layer $name" }
    $layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} { error "rcx: no via resistance in $::env(RCX_SET_RC)" }
puts "rcx: via resistance set on $cuts cut layers"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts "rcx: wrote $::env(RCX_SPEF)"
