# ============================================================================
# abstract.tcl : LEF abstract of the block
# ============================================================================

read_db $::env(VIEWS_DB)

# Every layer that the block uses is blocked over the whole die, which
# leaves M8 and M9 to the SoC grid. Pins keep their own shapes.
set lef $::env(VIEWS_OUT)/$::env(VIEWS_TOP).lef
write_abstract_lef -bloat_occupied_layers $lef
if { ![file exists $lef] || [file size $lef] == 0 } {
  puts "views: $lef was not written"
  exit 1
}
puts "views: wrote $lef"
