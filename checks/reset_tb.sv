// ============================================================================
// reset_tb.sv : control outputs known through and after reset
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  localparam real PERIOD       = 0.888888;
  localparam int  RESET_CYCLES = 8;
  localparam int  AFTER_CYCLES = 64;

  // Checking starts after two lite_clk edges in reset, because a synchronous
  // reset needs an edge of its own clock before any register is known.
  localparam int  FIRST_CHECK  = 5;

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_rst_n = 1'b0;

  // Inputs: every valid and ready low, data unknown
  logic         s_pt_tvalid = 1'b0;
  logic [63:0]  s_pt_tdata = 'x;
  logic         s_pt_tlast = 1'bx;
  logic         s_map_tvalid = 1'b0;
  logic [63:0]  s_map_tdata = 'x;
  logic         s_map_tlast = 1'bx;
  logic         m_feat_tready = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = 'x;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  logic         s_axil_bready = 1'b0;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = 'x;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [lom_pkg::SCAN_CHAINS-1:0] scan_in = 'x;

  // Outputs
  logic         s_pt_tready;
  logic         s_map_tready;
  logic         m_feat_tvalid;
  logic [63:0]  m_feat_tdata;
  logic         m_feat_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [lom_pkg::SCAN_CHAINS-1:0] scan_out;

  yangqin_lom dut (.*);

  // lite_clk is clk divided by two, rising edges aligned
  initial forever begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  initial forever begin
    #(PERIOD / 2) lite_clk = 1'b1;
    #(PERIOD) lite_clk = 1'b0;
    #(PERIOD / 2);
  end

  // Control outputs
  localparam int CONTROLS = 14;
  localparam string NAMES [CONTROLS] = '{
    "s_pt_tready", "s_map_tready", "m_feat_tvalid", "m_feat_tlast",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[0]", "s_axil_bresp[1]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[0]", "s_axil_rresp[1]", "irq"};

  function automatic logic [CONTROLS-1:0] controls();
    return {irq, s_axil_rresp, s_axil_rvalid, s_axil_arready, s_axil_bresp, s_axil_bvalid,
            s_axil_wready, s_axil_awready, m_feat_tlast, m_feat_tvalid, s_map_tready, s_pt_tready};
  endfunction

  int first_unknown [CONTROLS];
  int unknown_cycles [CONTROLS];

  initial begin
    int failed;
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    // Both resets are released together at a rising edge of lite_clk, so
    // cycle numbers below count clk cycles from the start.
    for (int cycle = 1; cycle <= RESET_CYCLES + AFTER_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        lite_rst_n = 1'b1;
      end
      if (cycle >= FIRST_CHECK) begin
        logic [CONTROLS-1:0] sample;
        sample = controls();
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(sample[index])) begin
            if (first_unknown[index] < 0) first_unknown[index] = cycle;
            unknown_cycles[index]++;
          end
        end
      end
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("PASS  %-16s known in cycles %0d to %0d", NAMES[index], FIRST_CHECK,
                 RESET_CYCLES + AFTER_CYCLES);
      end else begin
        $display("FAIL  %-16s unknown in %0d cycles, first in cycle %0d", NAMES[index],
                 unknown_cycles[index], first_unknown[index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESET PASS");
    end else begin
      $error("%0d control outputs were unknown", failed);
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
