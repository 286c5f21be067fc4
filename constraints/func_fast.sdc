# ============================================================================
# func_fast.sdc : functional mode constraints of the 1.2 GHz grade
# ============================================================================

# Units are ps and fF, from the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The grade's periods. Port budgets are the release's in absolute time.
set clk_period      833.333
set lite_clk_period 1666.666

# lite_clk is clk divided by two upstream with rising edges aligned, so both
# start at 0 and every crossing between them is timed as synchronous.
create_clock -name clk      -period $clk_period      -waveform [list 0 [expr {$clk_period / 2}]]      [get_ports clk]
create_clock -name lite_clk -period $lite_clk_period -waveform [list 0 [expr {$lite_clk_period / 2}]] [get_ports lite_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode. The scan multiplexers and the test
# enables of the clock gates are timed in the shift mode's own file.
# Layout leaves scan_en free (SCAN_EN_FREE), so that its port gets a buffer
# and the shift paths get hold repair along with the functional ones.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers. Before the
# clock tree at_mean_arrival gives the clock alone, after it a reference pin.
source /opt/signoff/sdc.tcl
set clk_arrival      [at_mean_arrival clk]
set lite_clk_arrival [at_mean_arrival lite_clk]

# Point stream, west edge
set_input_delay  {*}$clk_arrival -max 360 [get_ports {s_pt_tvalid s_pt_tdata[*] s_pt_tlast}]
set_input_delay  {*}$clk_arrival -min 0   [get_ports {s_pt_tvalid s_pt_tdata[*] s_pt_tlast}]
set_output_delay {*}$clk_arrival -max 360 [get_ports s_pt_tready]
set_output_delay {*}$clk_arrival -min 0   [get_ports s_pt_tready]

# Map fill stream, north edge
set_input_delay  {*}$clk_arrival -max 400 [get_ports {s_map_tvalid s_map_tdata[*] s_map_tlast}]
set_input_delay  {*}$clk_arrival -min 0   [get_ports {s_map_tvalid s_map_tdata[*] s_map_tlast}]
set_output_delay {*}$clk_arrival -max 400 [get_ports s_map_tready]
set_output_delay {*}$clk_arrival -min 0   [get_ports s_map_tready]

# Feature stream, north edge
set_input_delay  {*}$clk_arrival -max 445 [get_ports m_feat_tready]
set_input_delay  {*}$clk_arrival -min 0   [get_ports m_feat_tready]
set_output_delay {*}$clk_arrival -max 445 [get_ports {m_feat_tvalid m_feat_tdata[*] m_feat_tlast}]
set_output_delay {*}$clk_arrival -min 0   [get_ports {m_feat_tvalid m_feat_tdata[*] m_feat_tlast}]

# Core reset and scan ports
set clk_half [expr {0.5 * $clk_period}]
set_input_delay  {*}$clk_arrival -max $clk_half [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$clk_arrival -min 0         [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$clk_arrival -max $clk_half [get_ports {scan_out[*]}]
set_output_delay {*}$clk_arrival -min 0         [get_ports {scan_out[*]}]

# AXI4-Lite, south edge
set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                             s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$lite_clk_arrival -max 890 $axil_inputs
set_input_delay  {*}$lite_clk_arrival -min 0   $axil_inputs
set_output_delay {*}$lite_clk_arrival -max 890 $axil_outputs
set_output_delay {*}$lite_clk_arrival -min 0   $axil_outputs

# Register reset and interrupt
set lite_clk_half [expr {0.5 * $lite_clk_period}]
set_input_delay  {*}$lite_clk_arrival -max $lite_clk_half [get_ports lite_rst_n]
set_input_delay  {*}$lite_clk_arrival -min 0              [get_ports lite_rst_n]
set_output_delay {*}$lite_clk_arrival -max $lite_clk_half [get_ports irq]
set_output_delay {*}$lite_clk_arrival -min 0              [get_ports irq]
