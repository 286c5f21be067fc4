// ============================================================================
// lom_match_control.sv : match pass sequencing and lane stall source
// ============================================================================

module lom_match_control #(
  parameter int LANES       = 8,
  parameter int FETCH_PHASE = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  match_start,
  input  logic                                  match_abort,
  output logic                                  match_done,
  input  logic [10:0]                           feat_count,
  input  logic                                  fit_busy,

  input  logic                                  outbuf_stall,
  output logic [lom_pkg::STALL_COPIES-1:0]      match_stall_src,

  input  logic [lom_pkg::BANKS-1:0][3:0]        issue_count,
  input  logic                                  pass_flushed,

  output logic                                  pass_active,
  output logic [$clog2(32/LANES)-1:0]           phase,
  output logic [32/LANES-1:0]                   phase_select,
  output logic                                  fetch_valid,
  output logic                                  fetch_end,
  output logic [9:0]                            fetch_index,

  output logic [LANES-1:0]                      lane_start,
  output logic [LANES-1:0]                      lane_settle,
  output logic [LANES-1:0]                      lane_clear
);

  localparam int ISSUE          = 32 / LANES;
  localparam int PHASE_BITS     = $clog2(ISSUE);
  localparam int BANKS_PER_LANE = lom_pkg::BANKS / LANES;

  // The cycle of match_start is the first fetch, at FETCH_PHASE
  localparam int START_CYCLE    = (FETCH_PHASE + 1) % ISSUE;

  // --------------------------------------------------------------------------
  // Slot length of the feature in issue
  // --------------------------------------------------------------------------

  logic [LANES-1:0][4:0] lane_reads;
  logic [4:0]            longest;
  logic [4:0]            issue_length;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_reads[lane] = '0;
      for (int bank = 0; bank < BANKS_PER_LANE; bank++) begin
        lane_reads[lane] = lane_reads[lane] + 5'(issue_count[lane * BANKS_PER_LANE + bank]);
      end
    end
  end

  // Pairwise maximum, as a tree
  logic [LANES-1:0][4:0] reads_tree;

  always_comb begin
    reads_tree = lane_reads;
    for (int width = LANES; width > 1; width = width / 2) begin
      for (int lane = 0; lane < width / 2; lane++) begin
        reads_tree[lane] = reads_tree[2 * lane] > reads_tree[2 * lane + 1]
                         ? reads_tree[2 * lane] : reads_tree[2 * lane + 1];
      end
    end
    longest = reads_tree[0] > 5'(ISSUE) ? reads_tree[0] : 5'(ISSUE);
  end

  assign issue_length = longest;

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------

  // The slot counter runs on every cycle, stalled or not, since the slot
  // length is known when the feature is issued. A cycle is a stall cycle
  // when the count has passed ISSUE, so the stall and the lane start are
  // both decided one cycle ahead from registers. The new length is only
  // stored at a slot end, where the next count is zero and no decision
  // needs it.

  logic                  done_armed;
  logic                  finishing;
  logic                  active_next;
  logic [4:0]            slot_cycle;
  logic [4:0]            slot_last;
  logic [4:0]            cycle_plus;
  logic                  slot_end;
  logic                  stall_next;
  logic                  start_next;
  logic                  settle_next;

  assign finishing   = done_armed & ~fit_busy;
  assign active_next = (pass_active | match_start) & ~match_abort & ~finishing;
  assign slot_end    = slot_cycle == slot_last;
  assign cycle_plus  = slot_cycle + 5'd1;

  always_comb begin
    if (match_start) begin
      stall_next  = 1'b0;
      start_next  = START_CYCLE == ISSUE - 1;
      settle_next = START_CYCLE == 1;
    end else if (slot_end) begin
      stall_next  = 1'b0;
      start_next  = 1'b0;
      settle_next = 1'b0;
    end else begin
      stall_next  = cycle_plus >= 5'(ISSUE);
      start_next  = cycle_plus == slot_last;
      settle_next = slot_cycle == 5'd0;
    end
    stall_next  = stall_next & active_next;
    start_next  = start_next & active_next;
    settle_next = settle_next & active_next;
  end

  // phase_select is phase one-hot, for the wide multiplexers of the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_select <= ISSUE'(1);
    end else if (match_start) begin
      phase_select <= ISSUE'(1) << START_CYCLE;
    end else if (active_next && slot_end) begin
      phase_select <= ISSUE'(1);
    end else if (active_next) begin
      phase_select <= cycle_plus < 5'(ISSUE) ? ISSUE'(1) << cycle_plus : ISSUE'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      slot_cycle  <= '0;
      slot_last   <= 5'(ISSUE - 1);
      phase       <= '0;
    end else begin
      pass_active <= active_next;
      if (match_start) begin
        slot_cycle <= 5'(START_CYCLE);
        slot_last  <= 5'(ISSUE - 1);
        phase      <= PHASE_BITS'(START_CYCLE);
      end else if (active_next && slot_end) begin
        slot_cycle <= '0;
        slot_last  <= issue_length - 5'd1;
        phase      <= '0;
      end else if (active_next) begin
        slot_cycle <= cycle_plus;
        phase      <= cycle_plus < 5'(ISSUE) ? PHASE_BITS'(cycle_plus) : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stall source copies, one for each region
  // --------------------------------------------------------------------------

  for (genvar region = 0; region < lom_pkg::STALL_COPIES; region++) begin : g_stall_copy
    (* keep *) logic source;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source <= 1'b0;
      end else begin
        source <= stall_next;
      end
    end

    assign match_stall_src[region] = source;
  end

  // --------------------------------------------------------------------------
  // Lane start, settle and clear copies
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_copy
    (* keep *) logic start_copy;
    (* keep *) logic settle_copy;
    (* keep *) logic clear_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_copy  <= 1'b0;
        settle_copy <= 1'b0;
        clear_copy  <= 1'b1;
      end else begin
        start_copy  <= start_next;
        settle_copy <= settle_next;
        clear_copy  <= match_abort;
      end
    end

    assign lane_start[lane]  = start_copy;
    assign lane_settle[lane] = settle_copy;
    assign lane_clear[lane]  = clear_copy;
  end

  // --------------------------------------------------------------------------
  // Feature counter
  // --------------------------------------------------------------------------

  logic        stall;
  logic        counter_clk;
  logic        counter_load;
  logic [10:0] feature_total;
  logic [10:0] feature_next;

  assign stall        = match_stall_src[lom_pkg::REGION_CENTRE] | outbuf_stall;
  assign counter_load = match_start | (~stall & pass_active & phase == PHASE_BITS'(FETCH_PHASE));

  lom_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_load),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // Feature 0, or the end token of an empty pass, is fetched in the cycle
  // of match_start, before the counter holds the new count
  always_ff @(posedge counter_clk) begin
    if (match_start) begin
      feature_next  <= 11'd1;
      feature_total <= feat_count;
    end else if (feature_next <= feature_total) begin
      feature_next  <= feature_next + 11'd1;
    end
  end

  assign fetch_valid = match_start ? feat_count != 11'd0 : feature_next < feature_total;
  assign fetch_end   = match_start ? feat_count == 11'd0 : feature_next == feature_total;
  assign fetch_index = match_start ? 10'd0 : feature_next[9:0];

  // --------------------------------------------------------------------------
  // Pass end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_armed <= 1'b0;
    end else begin
      done_armed <= pass_active & ~match_abort & ~finishing & (done_armed | pass_flushed);
    end
  end

  assign match_done = pass_active & ~match_abort & finishing;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The lanes follow the slot counter alone, so the output buffer stall must
  // never meet a match pass. Selection and a match pass exclude each other.
  always_ff @(posedge clk) begin
    if (rst_n && pass_active) begin
      assert (!outbuf_stall)
        else $error("output buffer stall during a match pass");
    end
  end

endmodule
