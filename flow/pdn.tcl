# ============================================================================
# pdn.tcl : power grid with M7 supply pins
# ============================================================================

# Supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid
# M8 and M9 belong to the SoC grid, so the block's supply pins are its M7
# straps.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}

add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Straps
# Each via stack from the rails up to M5 has about 20 ohm and the rails are
# thin, so each net has an M5 strap every 2.16 um. Closer or wider M5
# straps take M3 and M4 tracks under their via stacks. The straps of the two
# nets stand in pairs, which leaves wider gaps for signals.
add_pdn_stripe -grid {core} -layer {M5} -width {0.12}  -spacing {0.072} -pitch {2.16} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {2.16} -offset {0.513}

# The SoC grid is assumed to feed the M7 straps only under its M8 straps,
# 43.2 um apart for each rail, so M7 carries the current up to 43 um along
# the core. VSS is first fed 43.2 um above the core's lower edge and VDD
# 21.6 um, so VSS takes two of every three straps.
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -pitch {2.7} -offset {0.500} -nets {VSS}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -pitch {2.7} -offset {1.400} -nets {VDD}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -pitch {2.7} -offset {2.300} -nets {VSS}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# The default M6-M7 via arrays put their cuts 34 nm apart, and V6 needs 45:
# space them at the 78 nm cut pitch of the technology's own M7_M6 rule.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macro grids
# The fakerams' supply pins are M4 stripes across the whole macro. M5 straps
# over each macro reach them, and the core M6 and M7 straps pass above.
# The halo stays inside the rows' own cut-back, since the macro tops are off
# the row grid. It is half the placement halo: at the full halo the core M5
# straps stop short of the rail along the top edge of the feature store, which
# then has no via up.
set halo 0.5
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -default \
  -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.0}

add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M6}
add_pdn_connect -grid {macro} -layers {M6 M7} -cut_pitch {0.078 0.078}
