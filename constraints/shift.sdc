# ============================================================================
# shift.sdc : scan shift mode constraints of yangqin_lom
# ============================================================================

# Units are ps and fF, from the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks at 100 MHz with rising edges aligned, so
# every crossing between them is timed as synchronous.
set shift_period 10000.0

create_clock -name clk      -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports clk]
create_clock -name lite_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports lite_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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

# Every port has 40% of the shift period, from the mean clock arrival at the
# registers. scan_en is a live input here.
source /opt/signoff/sdc.tcl
set clk_arrival      [at_mean_arrival clk]
set lite_clk_arrival [at_mean_arrival lite_clk]
set port_budget      [expr {0.4 * $shift_period}]

# Core clock ports
set clk_inputs  [get_ports {rst_n s_pt_tvalid s_pt_tdata[*] s_pt_tlast s_map_tvalid s_map_tdata[*] s_map_tlast
                            m_feat_tready scan_en scan_in[*]}]
set clk_outputs [get_ports {s_pt_tready s_map_tready m_feat_tvalid m_feat_tdata[*] m_feat_tlast scan_out[*]}]
set_input_delay  {*}$clk_arrival -max $port_budget $clk_inputs
set_input_delay  {*}$clk_arrival -min 0            $clk_inputs
set_output_delay {*}$clk_arrival -max $port_budget $clk_outputs
set_output_delay {*}$clk_arrival -min 0            $clk_outputs

# Register block ports
set lite_clk_inputs  [get_ports {lite_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                                 s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set lite_clk_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                                 s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}$lite_clk_arrival -max $port_budget $lite_clk_inputs
set_input_delay  {*}$lite_clk_arrival -min 0            $lite_clk_inputs
set_output_delay {*}$lite_clk_arrival -max $port_budget $lite_clk_outputs
set_output_delay {*}$lite_clk_arrival -min 0            $lite_clk_outputs
