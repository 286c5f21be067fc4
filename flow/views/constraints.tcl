# ============================================================================
# constraints.tcl : resolved constraints of one mode for the SoC
# ============================================================================

set top  $::env(VIEWS_TOP)
set mode $::env(VIEWS_MODE)
set out  $::env(VIEWS_OUT)

# Both corners are loaded, so that the reference pin of the port budgets
# lies near the mean clock arrival at SS and at FF alike.
define_corners ss ff
foreach lib $::env(VIEWS_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(VIEWS_LIBS_FF) {
  read_liberty -corner ff $lib
}
read_db $::env(VIEWS_DB)
read_spef -corner ss $out/${top}_ss.spef
read_spef -corner ff $out/${top}_ff.spef

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Resolved file
# ----------------------------------------------------------------------------

# The driving cell is written without its library, which would name the SS
# one, so that the file serves both corners.
set sdc $out/${top}_$mode.sdc
write_sdc -digits 4 $out/work/${mode}_written.sdc
set source [open $out/work/${mode}_written.sdc]
set text [read $source]
close $source
set resolved [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
set target [open $sdc w]
puts -nonewline $target $resolved
close $target

if { [regexp -line {^set_driving_cell .*-library} $resolved] || ![regexp -line {^create_clock } $resolved] } {
  puts "views: $sdc is not complete"
  exit 1
}
puts "views: wrote $sdc"
