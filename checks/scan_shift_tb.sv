// ============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int    COMPARED = 128;
  localparam real   PERIOD   = 10.0;

  // Longest chain
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + COMPARED + 1;

  logic                clk = 1'b0;
  logic                lite_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                s_pt_tready;
  logic                s_map_tready;
  logic                m_feat_tvalid;
  logic [63:0]         m_feat_tdata;
  logic                m_feat_tlast;
  logic                s_axil_awready;
  logic                s_axil_wready;
  logic                s_axil_bvalid;
  logic [1:0]          s_axil_bresp;
  logic                s_axil_arready;
  logic                s_axil_rvalid;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;
  logic                irq;

  // Shift mode, other inputs idle
  yangqin_lom dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (1'b0),
    .lite_rst_n     (1'b0),
    .s_pt_tvalid    (1'b0),
    .s_pt_tready    (s_pt_tready),
    .s_pt_tdata     (64'd0),
    .s_pt_tlast     (1'b0),
    .s_map_tvalid   (1'b0),
    .s_map_tready   (s_map_tready),
    .s_map_tdata    (64'd0),
    .s_map_tlast    (1'b0),
    .m_feat_tvalid  (m_feat_tvalid),
    .m_feat_tready  (1'b0),
    .m_feat_tdata   (m_feat_tdata),
    .m_feat_tlast   (m_feat_tlast),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period, rising together
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) lite_clk = ~lite_clk;

  // Shift and compare
  // Each chain is sampled at the falling edge, before its next bit is
  // driven, so the sample of cycle c holds the bit driven LENGTH cycles
  // earlier, inverted where the chain has an odd number of inversions.
  logic [CHAINS-1:0] driven [CYCLES + 1];
  int                errors [CHAINS];
  int                unknown [CHAINS];
  int                failed;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      unknown[chain] = 0;
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - LENGTH[chain];
        if (source >= 1 && source <= COMPARED + 1) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (driven[source][chain] ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
      end
      driven[cycle] = $urandom;
      scan_in = driven[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknown[chain] == 0) begin
        $display("PASS  chain %2d  %5d flops  %0d bits returned", chain, LENGTH[chain], COMPARED + 1);
      end else begin
        $display("FAIL  chain %2d  %5d flops  %0d wrong and %0d unknown of %0d bits",
                 chain, LENGTH[chain], errors[chain], unknown[chain], COMPARED + 1);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d of %0d chains did not return the pattern", failed, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
