# ============================================================================
# merge.tcl : database of ECO 2 from the spliced DEF
# ============================================================================

foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(MERGE_DEF)
write_db $::env(MERGE_DB)
puts "SCRIPT DONE"
