// ============================================================================
// lom_protocol_checker.sv : stream, AXI4-Lite and reset rules at the ports
// ============================================================================

module lom_protocol_checker (
  input  logic        sample_clk,
  input  logic        lite_sample,
  input  logic        rst_n,
  input  logic        lite_rst_n,

  input  logic        s_pt_tvalid,
  input  logic        s_pt_tready,
  input  logic [63:0] s_pt_tdata,
  input  logic        s_pt_tlast,
  input  logic        s_map_tvalid,
  input  logic        s_map_tready,
  input  logic [63:0] s_map_tdata,
  input  logic        s_map_tlast,
  input  logic        m_feat_tvalid,
  input  logic        m_feat_tready,
  input  logic [63:0] m_feat_tdata,
  input  logic        m_feat_tlast,

  input  logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        irq,

  output int          errors
);

  timeunit 1ns;
  timeprecision 1ps;

  // Both sampling clocks rise a quarter clk period before a rising edge of
  // their clock, so every value read here is the one that edge takes.

  longint      cycle;
  longint      lite_cycle;
  bit          clk_armed;
  bit          lite_armed;

  // A synchronous reset acts at the first edge that samples it low, so the
  // ports are judged idle from the sample after that edge on.
  bit          core_in_reset;
  bit          lite_core_in_reset;
  bit          lite_in_reset;

  // Words offered and not taken at the previous sample
  logic        pt_held;
  logic [64:0] pt_word;
  logic        map_held;
  logic [64:0] map_word;
  logic        feat_held;
  logic [64:0] feat_word;
  logic        aw_held;
  logic [11:0] aw_word;
  logic        w_held;
  logic [35:0] w_word;
  logic        ar_held;
  logic [11:0] ar_word;
  logic        b_held;
  logic [1:0]  b_word;
  logic        r_held;
  logic [33:0] r_word;

  longint      aw_count;
  longint      w_count;
  longint      b_count;
  longint      ar_count;
  longint      r_count;

  initial begin
    errors     = 0;
    cycle      = 0;
    lite_cycle = 0;
    clk_armed  = 1'b0;
    lite_armed = 1'b0;
    core_in_reset      = 1'b0;
    lite_core_in_reset = 1'b0;
    lite_in_reset      = 1'b0;
    pt_held    = 1'b0;
    pt_word    = '0;
    map_held   = 1'b0;
    map_word   = '0;
    feat_held  = 1'b0;
    feat_word  = '0;
    aw_held    = 1'b0;
    aw_word    = '0;
    w_held     = 1'b0;
    w_word     = '0;
    ar_held    = 1'b0;
    ar_word    = '0;
    b_held     = 1'b0;
    b_word     = '0;
    r_held     = 1'b0;
    r_word     = '0;
    aw_count   = 0;
    w_count    = 0;
    b_count    = 0;
    ar_count   = 0;
    r_count    = 0;
  end

  function automatic void report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR protocol: %s", what);
    end
  endfunction

  // ==========================================================================
  // Streams on clk
  // ==========================================================================

  always @(posedge sample_clk) begin
    cycle++;

    // Outputs are judged once the first reset has acted, because the
    // registers behind them start unknown.
    if (clk_armed) begin
      // Known controls
      assert (!$isunknown({s_pt_tready, s_map_tready, m_feat_tvalid}))
      else report($sformatf("clk cycle %0d: unknown stream control s_pt_tready %b s_map_tready %b m_feat_tvalid %b",
                            cycle, s_pt_tready, s_map_tready, m_feat_tvalid));
      if (m_feat_tvalid === 1'b1) begin
        assert (!$isunknown({m_feat_tlast, m_feat_tdata}))
        else report($sformatf("clk cycle %0d: m_feat_ word unknown while valid: %h last %b",
                              cycle, m_feat_tdata, m_feat_tlast));
      end

      // Idle streams in core reset
      if (rst_n === 1'b0 && core_in_reset) begin
        assert (s_pt_tready === 1'b0 && s_map_tready === 1'b0 && m_feat_tvalid === 1'b0)
        else report($sformatf("clk cycle %0d: rst_n low but s_pt_tready %b s_map_tready %b m_feat_tvalid %b",
                              cycle, s_pt_tready, s_map_tready, m_feat_tvalid));
      end

      // Offered words stay until taken
      if (rst_n === 1'b1) begin
        if (feat_held) begin
          assert (m_feat_tvalid === 1'b1 && {m_feat_tlast, m_feat_tdata} === feat_word)
          else report($sformatf("clk cycle %0d: m_feat_ word %h last %b withdrawn or changed before m_feat_tready (now valid %b, %h last %b)",
                                cycle, feat_word[63:0], feat_word[64], m_feat_tvalid, m_feat_tdata, m_feat_tlast));
        end
        if (pt_held) begin
          assert (s_pt_tvalid === 1'b1 && {s_pt_tlast, s_pt_tdata} === pt_word)
          else report($sformatf("clk cycle %0d: testbench changed s_pt_ word before s_pt_tready", cycle));
        end
        if (map_held) begin
          assert (s_map_tvalid === 1'b1 && {s_map_tlast, s_map_tdata} === map_word)
          else report($sformatf("clk cycle %0d: testbench changed s_map_ word before s_map_tready", cycle));
        end
      end
    end

    feat_held = rst_n === 1'b1 && m_feat_tvalid === 1'b1 && m_feat_tready !== 1'b1;
    feat_word = {m_feat_tlast, m_feat_tdata};
    pt_held   = rst_n === 1'b1 && s_pt_tvalid === 1'b1 && s_pt_tready !== 1'b1;
    pt_word   = {s_pt_tlast, s_pt_tdata};
    map_held  = rst_n === 1'b1 && s_map_tvalid === 1'b1 && s_map_tready !== 1'b1;
    map_word  = {s_map_tlast, s_map_tdata};

    core_in_reset = rst_n === 1'b0;
    if (rst_n === 1'b0) begin
      clk_armed = 1'b1;
    end
  end

  // ==========================================================================
  // AXI4-Lite on lite_clk
  // ==========================================================================

  always @(posedge lite_sample) begin
    lite_cycle++;

    if (lite_armed) begin
      // Known controls
      assert (!$isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
      else report($sformatf("lite cycle %0d: unknown control awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                            lite_cycle, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                            s_axil_rvalid, irq));

      // No transfer in either reset
      if ((lite_rst_n === 1'b0 && lite_in_reset) || (rst_n === 1'b0 && lite_core_in_reset)) begin
        assert (s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0)
        else report($sformatf("lite cycle %0d: awready %b wready %b arready %b while %s is low",
                              lite_cycle, s_axil_awready, s_axil_wready, s_axil_arready,
                              lite_rst_n === 1'b0 ? "lite_rst_n" : "rst_n"));
      end
      if (lite_rst_n === 1'b0 && lite_in_reset) begin
        assert (s_axil_bvalid !== 1'b1 && s_axil_rvalid !== 1'b1)
        else report($sformatf("lite cycle %0d: bvalid %b rvalid %b while lite_rst_n is low",
                              lite_cycle, s_axil_bvalid, s_axil_rvalid));
        assert (irq === 1'b0)
        else report($sformatf("lite cycle %0d: irq high while lite_rst_n is low", lite_cycle));
      end

      // Offered requests and responses stay until taken
      if (lite_rst_n === 1'b1) begin
        if (b_held) begin
          assert (s_axil_bvalid === 1'b1 && s_axil_bresp === b_word)
          else report($sformatf("lite cycle %0d: write response withdrawn or changed before bready", lite_cycle));
        end
        if (r_held) begin
          assert (s_axil_rvalid === 1'b1 && {s_axil_rresp, s_axil_rdata} === r_word)
          else report($sformatf("lite cycle %0d: read data %h withdrawn or changed to %h before rready",
                                lite_cycle, r_word[31:0], s_axil_rdata));
        end
        if (aw_held) begin
          assert (s_axil_awvalid === 1'b1 && s_axil_awaddr === aw_word)
          else report($sformatf("lite cycle %0d: testbench changed the write address before awready", lite_cycle));
        end
        if (w_held) begin
          assert (s_axil_wvalid === 1'b1 && {s_axil_wstrb, s_axil_wdata} === w_word)
          else report($sformatf("lite cycle %0d: testbench changed the write data before wready", lite_cycle));
        end
        if (ar_held) begin
          assert (s_axil_arvalid === 1'b1 && s_axil_araddr === ar_word)
          else report($sformatf("lite cycle %0d: testbench changed the read address before arready", lite_cycle));
        end
      end

      // Responses are OKAY and follow their requests
      if (s_axil_bvalid === 1'b1) begin
        assert (s_axil_bresp === 2'b00)
        else report($sformatf("lite cycle %0d: bresp %b, expected OKAY", lite_cycle, s_axil_bresp));
        assert (aw_count > b_count && w_count > b_count)
        else report($sformatf("lite cycle %0d: bvalid with no write accepted (AW %0d, W %0d, B %0d)",
                              lite_cycle, aw_count, w_count, b_count));
      end
      if (s_axil_rvalid === 1'b1) begin
        assert (!$isunknown(s_axil_rdata) && s_axil_rresp === 2'b00)
        else report($sformatf("lite cycle %0d: read data %h rresp %b, expected known data and OKAY",
                              lite_cycle, s_axil_rdata, s_axil_rresp));
        assert (ar_count > r_count)
        else report($sformatf("lite cycle %0d: rvalid with no read accepted", lite_cycle));
      end
    end

    // Transfer counts
    if (lite_rst_n !== 1'b1) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
    end else begin
      aw_count += longint'(s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1);
      w_count  += longint'(s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1);
      b_count  += longint'(s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1);
      ar_count += longint'(s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1);
      r_count  += longint'(s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1);
    end

    b_held  = lite_rst_n === 1'b1 && s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
    b_word  = s_axil_bresp;
    r_held  = lite_rst_n === 1'b1 && s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
    r_word  = {s_axil_rresp, s_axil_rdata};
    aw_held = lite_rst_n === 1'b1 && rst_n === 1'b1 && s_axil_awvalid === 1'b1 && s_axil_awready !== 1'b1;
    aw_word = s_axil_awaddr;
    w_held  = lite_rst_n === 1'b1 && rst_n === 1'b1 && s_axil_wvalid === 1'b1 && s_axil_wready !== 1'b1;
    w_word  = {s_axil_wstrb, s_axil_wdata};
    ar_held = lite_rst_n === 1'b1 && rst_n === 1'b1 && s_axil_arvalid === 1'b1 && s_axil_arready !== 1'b1;
    ar_word = s_axil_araddr;

    lite_in_reset      = lite_rst_n === 1'b0;
    lite_core_in_reset = rst_n === 1'b0;
    if (lite_rst_n === 1'b0 && rst_n === 1'b0) begin
      lite_armed = 1'b1;
    end
  end

endmodule
