// ============================================================================
// lom_feature_outbuf.sv : feature stream buffer with TLAST holdback
// ============================================================================

module lom_feature_outbuf (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [lom_pkg::STALL_COPIES-1:0]   match_stall_src,
  output logic [lom_pkg::STALL_COPIES-1:0]   outbuf_stall_src,

  input  logic                               sel_start,
  input  logic                               feature_valid,
  input  logic [63:0]                        feature_data,
  input  logic                               sweep_end,

  output logic                               m_feat_tvalid,
  input  logic                               m_feat_tready,
  output logic [63:0]                        m_feat_tdata,
  output logic                               m_feat_tlast
);

  localparam int REGION    = lom_pkg::REGION_WEST;
  localparam int COPIES    = lom_pkg::STALL_COPIES;
  localparam int DEPTH     = lom_pkg::OUTBUF_DEPTH;
  localparam int THRESHOLD = DEPTH - 6;

  // The output register is one of the DEPTH entries
  localparam int SLOTS     = DEPTH - 1;

  logic advance;
  logic push;
  logic end_seen;

  assign advance  = ~(match_stall_src[REGION] | outbuf_stall_src[REGION]);
  assign push     = advance & feature_valid;
  assign end_seen = advance & sweep_end;

  // ==========================================================================
  // Ring of entries
  // ==========================================================================

  logic [SLOTS-1:0][63:0] slot_data;
  logic [SLOTS-1:0]       slot_last;
  logic [3:0]             write_slot;
  logic [3:0]             read_slot;
  logic [3:0]             newest_slot;
  logic [3:0]             stored;
  logic                   holding;
  logic                   releasable;
  logic                   load;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  assign newest_slot = (write_slot == 4'd0) ? 4'(SLOTS - 1) : write_slot - 4'd1;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] data;

    lom_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (push & (write_slot == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= feature_data;
    end

    assign slot_data[i] = data;

    // The sweep end marks the held feature as the last one
    always_ff @(posedge clk) begin
      if (push & (write_slot == 4'(i))) begin
        slot_last[i] <= sweep_end;
      end else if (end_seen & ~feature_valid & holding & (newest_slot == 4'(i))) begin
        slot_last[i] <= 1'b1;
      end
    end
  end

  // The newest feature is held back until the next one or the sweep end
  logic [3:0] stored_kept;
  logic [3:0] stored_sent;
  logic [3:0] read_slot_next;

  assign releasable     = (stored > 4'd1) | ((stored == 4'd1) & ~holding);
  assign load           = releasable & (~m_feat_tvalid | m_feat_tready);
  assign stored_kept    = stored + 4'(push);
  assign stored_sent    = stored_kept - 4'd1;
  assign read_slot_next = next_slot(read_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      stored     <= '0;
      holding    <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= next_slot(write_slot);
      end
      if (load) begin
        read_slot <= read_slot_next;
      end
      stored <= load ? stored_sent : stored_kept;
      if (push | end_seen) begin
        holding <= push & ~sweep_end;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The read pointer is four bits wide, so the views of the ring are
  // padded with a zero entry, which the pointer never selects.
  logic [15:0][63:0] read_data;
  logic [15:0]       read_last;
  logic              out_clk;

  assign read_data = {{(16 - SLOTS){64'd0}}, slot_data};
  assign read_last = {{(16 - SLOTS){1'b0}}, slot_last};

  lom_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_feat_tdata <= read_data[read_slot];
  end

  // TLAST is a control output, so it is cleared by rst_n and never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_feat_tlast <= 1'b0;
    end else if (load) begin
      m_feat_tlast <= read_last[read_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_feat_tvalid <= 1'b0;
    end else if (~m_feat_tvalid | m_feat_tready) begin
      m_feat_tvalid <= releasable;
    end
  end

  // ==========================================================================
  // Fill level and stall
  // ==========================================================================

  // m_feat_tready arrives late, so both outcomes of the level are prepared
  // and it only picks one.
  logic       active;
  logic       active_next;
  logic       fire;
  logic [4:0] fill_level;
  logic [4:0] level_kept;
  logic [4:0] level_sent;
  logic       over_kept;
  logic       over_sent;
  logic       over_threshold;

  assign active_next = sel_start | (active & ~end_seen);
  assign fire        = m_feat_tvalid & m_feat_tready;
  assign level_kept  = fill_level + 5'(push);
  assign level_sent  = level_kept - 5'd1;
  assign over_kept   = active_next & (level_kept >= 5'(THRESHOLD));
  assign over_sent   = active_next & (level_kept >= 5'(THRESHOLD + 1));

  assign over_threshold = fire ? over_sent : over_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      fill_level <= '0;
    end else begin
      active     <= active_next;
      fill_level <= fire ? level_sent : level_kept;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_stall_copy
    (* keep *) logic stall_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_copy <= 1'b0;
      end else begin
        stall_copy <= over_threshold;
      end
    end

    assign outbuf_stall_src[c] = stall_copy;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The level never passes the threshold by more than one, so the ring
  // cannot overflow.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && stored == 4'(SLOTS) && !load));
      assert (fill_level <= 5'(THRESHOLD + 1));
    end
  end

endmodule
