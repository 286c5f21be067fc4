// ============================================================================
// flow91.sv : merge outputs whatever lane 2's list between features
// ============================================================================

module flow91 (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              lite_reset,
  input  logic [2:0]                        command_toggle,
  input  logic                              sel_done,
  input  logic                              map_done,
  input  logic [10:0]                       feat_count,
  input  logic                              fit_busy,
  input  logic                              outbuf_stall,
  input  logic [7:0][3:0]                   issue_count,
  input  logic                              issue_valid,
  input  logic                              issue_end,
  input  logic                              issue_type,
  input  logic [2:0][15:0]                  issue_q,
  input  logic [2:0][18:0]                  issue_h,
  input  logic [7:0][4:0][58:0]             other_lists,
  input  logic [4:0][58:0]                  lane_list,
  input  logic [4:0][58:0]                  stale_list
);

  localparam int LANES  = 8;
  localparam int REGION = lom_pkg::REGION_CENTRE;

  logic [lom_pkg::STALL_COPIES-1:0]  match_stall_src;
  logic                              stall;
  logic                              match_start;
  logic                              match_abort;
  logic                              match_done;
  logic                              pass_active;
  logic [1:0]                        phase;
  logic [3:0]                        phase_select;
  logic                              pass_flushed;

  assign stall = match_stall_src[REGION] | outbuf_stall;

  // --------------------------------------------------------------------------
  // Phase commands and pass control
  // --------------------------------------------------------------------------

  lom_control commands (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_reset     (lite_reset),
    .command_toggle (command_toggle),
    .phase_busy     (),
    .core_reset     (),
    .done_toggle    (),
    .error_toggle   (),
    .sel_start      (),
    .map_start      (),
    .match_start    (match_start),
    .match_abort    (match_abort),
    .sel_done       (sel_done),
    .map_done       (map_done),
    .match_done     (match_done),
    .pass_cycles    ()
  );

  lom_match_control #(
    .LANES       (LANES),
    .FETCH_PHASE (3)
  ) control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .match_start     (match_start),
    .match_abort     (match_abort),
    .match_done      (match_done),
    .feat_count      (feat_count),
    .fit_busy        (fit_busy),
    .outbuf_stall    (outbuf_stall),
    .match_stall_src (match_stall_src),
    .issue_count     (issue_count),
    .pass_flushed    (pass_flushed),
    .pass_active     (pass_active),
    .phase           (phase),
    .phase_select    (phase_select),
    .fetch_valid     (),
    .fetch_end       (),
    .fetch_index     (),
    .lane_start      (),
    .lane_settle     (),
    .lane_clear      ()
  );

  // --------------------------------------------------------------------------
  // Merge pair
  // --------------------------------------------------------------------------

  logic [LANES-1:0][4:0][58:0] original_lists;
  logic [LANES-1:0][4:0][58:0] stale_lists;

  always_comb begin
    original_lists    = other_lists;
    stale_lists       = other_lists;
    original_lists[2] = lane_list;
    stale_lists[2]    = stale_list;
  end

  logic                   original_flushed;
  logic                   original_valid;
  logic                   original_type;
  logic [2:0][15:0]       original_q;
  logic [2:0][18:0]       original_h;
  logic                   original_enough;
  logic [4:0][2:0][15:0]  original_points;
  logic [22:0]            original_far;

  logic                   stale_flushed;
  logic                   stale_valid;
  logic                   stale_type;
  logic [2:0][15:0]       stale_q;
  logic [2:0][18:0]       stale_h;
  logic                   stale_enough;
  logic [4:0][2:0][15:0]  stale_points;
  logic [22:0]            stale_far;

  assign pass_flushed = original_flushed;

  lom_merge #(
    .LANES (LANES)
  ) original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stall            (stall),
    .match_start      (match_start),
    .match_abort      (match_abort),
    .phase_select     (phase_select),
    .lane_list        (original_lists),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_type       (issue_type),
    .issue_q          (issue_q),
    .issue_h          (issue_h),
    .pass_flushed     (original_flushed),
    .fit_valid        (original_valid),
    .fit_type         (original_type),
    .fit_q            (original_q),
    .fit_h            (original_h),
    .fit_enough       (original_enough),
    .fit_points       (original_points),
    .fit_far_distance (original_far)
  );

  lom_merge #(
    .LANES (LANES)
  ) stale (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stall            (stall),
    .match_start      (match_start),
    .match_abort      (match_abort),
    .phase_select     (phase_select),
    .lane_list        (stale_lists),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_type       (issue_type),
    .issue_q          (issue_q),
    .issue_h          (issue_h),
    .pass_flushed     (stale_flushed),
    .fit_valid        (stale_valid),
    .fit_type         (stale_type),
    .fit_q            (stale_q),
    .fit_h            (stale_h),
    .fit_enough       (stale_enough),
    .fit_points       (stale_points),
    .fit_far_distance (stale_far)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------

  // Facts that stale91 proves on the design. No feature token stands in the
  // issue register or the merge outside a pass or after its end token has
  // left the merge, and a stale list of lane 2 stands only while the
  // merge's middle and last feature stages hold no feature. The two lists
  // of lane 2 may differ only then.
  always_comb begin
    if (!pass_active || control.done_armed || original_flushed) begin
      assume (!issue_valid);
      assume (original.meta_valid == '0);
    end
`ifndef WRONG_WINDOW
    if (original.meta_valid[1] || original.meta_valid[2]) begin
      assume (lane_list == stale_list);
    end
`endif
  end

  // The map fill adds to a bucket count only while its bit 3 is clear, and
  // the selector stops counting features at 1,024
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      assume (issue_count[bank] <= 4'd8);
    end
    assume (feat_count <= 11'd1024);
  end

  // --------------------------------------------------------------------------
  // Reset at the start
  // --------------------------------------------------------------------------

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      assert (original_valid == stale_valid);
      assert (original_flushed == stale_flushed);
    end
    if (!first && original_valid) begin
      assert (original_type == stale_type);
      assert (original_q == stale_q);
      assert (original_h == stale_h);
      assert (original_enough == stale_enough);
      assert (original_points == stale_points);
      assert (original_far == stale_far);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // The feature registers of both merges are claimed equal in every cycle
  // by the build step. While a pair register or the running list holds
  // words of a stale list, no feature stands in the stage that the next
  // fit load takes.
  always_comb begin
    if (!first) begin
      assert (control.phase_select == 4'(1) << control.phase);
      assert (control.slot_cycle <= control.slot_last);
      assert (control.slot_last >= 5'd3 && control.slot_last <= 5'd7);
      assert (control.phase == (control.slot_cycle < 5'd4 ? 2'(control.slot_cycle) : 2'd0));
      if (control.pass_active) begin
        assert (commands.phase_busy[2] || match_abort);
      end
`ifndef WRONG_WINDOW
      if (original.g_running.pair_q != stale.g_running.pair_q) begin
        assert (!original.meta_valid[2]);
        if (control.phase_select[1] || control.phase_select[2]) begin
          assert (!original.meta_valid[1]);
        end
      end
      if (original.g_running.running != stale.g_running.running) begin
        assert (!original.meta_valid[2]);
        if (control.phase_select[2]) begin
          assert (!original.meta_valid[1]);
        end
      end
`endif
    end
  end

endmodule
