// ============================================================================
// flags_phase.sv : stall phase of the fit stages, mutant 9
// ============================================================================

module flags_phase #(
  parameter int CHECK_STAGE     = 12,
  parameter bit NO_OUTBUF_STALL = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   lite_reset,
  input  logic [2:0]                             command_toggle,
  input  logic                                   map_done,
  input  logic                                   feature_valid,
  input  logic [63:0]                            feature_data,
  input  logic                                   sweep_end,
  input  logic                                   m_feat_tready,
  input  logic [10:0]                            feat_count,
  input  logic [3:0]                             cfg_voxel_shift,
  input  logic [8:0][15:0]                       cfg_pose_r,
  input  logic [2:0][15:0]                       cfg_pose_t,
  input  logic [127:0]                           fs_rd_data,
  input  logic [lom_pkg::BANKS*32-1:0][3:0]      bucket_count,
  input  logic [7:0][4:0][58:0]                  lane_list,
  input  logic                                   accumulator_busy,
  input  logic [23:0]                            cfg_max_dist2
);

  localparam int LANES       = 8;
  localparam int ISSUE       = 32 / LANES;
  localparam int FETCH_PHASE = ((ISSUE - 9) % ISSUE + ISSUE) % ISSUE;
  localparam int COPIES      = lom_pkg::STALL_COPIES;

  logic scan_en;

  assign scan_en = 1'b0;

  // ==========================================================================
  // Reset at the start
  // ==========================================================================

  // Every run begins with two clock edges in reset, as the bench's runs do
  // with more. The first lets the clock gates' latches take their enables
  // from the reset, and checks are made only after the second.
  logic [1:0] reset_edges = 2'd0;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign reset_seen = reset_edges == 2'd2;

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Phase control
  // ==========================================================================

  logic [2:0]  phase_busy;
  logic        core_reset;
  logic [2:0]  done_toggle;
  logic        error_toggle;
  logic        sel_start;
  logic        map_start;
  logic        match_start;
  logic        match_abort;
  logic        sel_done;
  logic        match_done;
  logic [31:0] pass_cycles;

  lom_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_reset     (lite_reset),
    .command_toggle (command_toggle),
    .phase_busy     (phase_busy),
    .core_reset     (core_reset),
    .done_toggle    (done_toggle),
    .error_toggle   (error_toggle),
    .sel_start      (sel_start),
    .map_start      (map_start),
    .match_start    (match_start),
    .match_abort    (match_abort),
    .sel_done       (sel_done),
    .map_done       (map_done),
    .match_done     (match_done),
    .pass_cycles    (pass_cycles)
  );

  // ==========================================================================
  // Selection end and output buffer
  // ==========================================================================

  logic [COPIES-1:0] match_stall_src;
  logic [COPIES-1:0] outbuf_stall_src;
  logic              selector_advance;

  // The selector is left out. Its sel_done register is kept as lom_selector
  // writes it, and its feature and sweep end outputs are free, but for the
  // rule that no sweep end meets sel_start, which selector_end.sv proves on
  // the selector and the phase control with free stall sources.
  assign selector_advance = ~(match_stall_src[lom_pkg::REGION_WEST] | outbuf_stall_src[lom_pkg::REGION_WEST]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_done <= 1'b0;
    end else begin
      sel_done <= selector_advance & sweep_end;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assume (!(sweep_end && sel_start));
    end
  end

  // The selector stops a sweep at FEATURES, so feat_count never exceeds it.
  // A larger count would let the feature counter wrap and fetch past the
  // end token.
  always_comb begin
    assume (feat_count <= 11'(lom_pkg::FEATURES));
  end

  // NO_OUTBUF_STALL keeps the output buffer's stall low, which leaves the
  // match pass's own stall alone to be checked
  always_comb begin
    if (NO_OUTBUF_STALL) begin
      assume (outbuf_stall_src == '0);
    end
  end

  logic        m_feat_tvalid;
  logic [63:0] m_feat_tdata;
  logic        m_feat_tlast;

  lom_feature_outbuf u_feature_outbuf (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .sel_start        (sel_start),
    .feature_valid    (feature_valid),
    .feature_data     (feature_data),
    .sweep_end        (sweep_end),
    .m_feat_tvalid    (m_feat_tvalid),
    .m_feat_tready    (m_feat_tready),
    .m_feat_tdata     (m_feat_tdata),
    .m_feat_tlast     (m_feat_tlast)
  );

  // ==========================================================================
  // Match pass: control, transform and merge, wired as in lom_match
  // ==========================================================================

  // The map store and the lanes are left out. Their outputs here, the
  // bucket counts and the lane lists, are free in every cycle.
  logic                              stall;
  logic                              outbuf_stall;
  logic                              pass_active;
  logic [1:0]                        phase;
  logic [ISSUE-1:0]                  phase_select;
  logic                              fetch_valid;
  logic                              fetch_end;
  logic [9:0]                        fetch_index;
  logic                              pass_flushed;
  logic [7:0][3:0]                   issue_count;
  logic                              issue_valid;
  logic                              issue_end;
  logic                              issue_type;
  logic [2:0][15:0]                  issue_q;
  logic [2:0][18:0]                  issue_h;
  logic [LANES-1:0]                  lane_start;
  logic [LANES-1:0]                  lane_settle;
  logic [LANES-1:0]                  lane_clear;
  logic                              fs_rd_en;
  logic [8:0]                        fs_rd_addr;
  logic                              fit_busy;
  logic                              fit_unit_busy;
  logic [LANES-1:0][0:0][4:0]        lane_bucket;
  logic [LANES-1:0][0:0][3:0]        lane_count;
  logic [LANES-1:0][2:0][15:0]       lane_q;
  logic [LANES-1:0]                  lane_type;
  logic [LANES-1:0][14:0]            lane_mask;
  logic [LANES-1:0][0:0][2:0][14:0]  lane_low;

  assign outbuf_stall = outbuf_stall_src[lom_pkg::REGION_CENTRE];
  assign stall        = match_stall_src[lom_pkg::REGION_CENTRE] | outbuf_stall;

  lom_match_control #(
    .LANES       (LANES),
    .FETCH_PHASE (FETCH_PHASE)
  ) u_match_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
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
    .fetch_valid     (fetch_valid),
    .fetch_end       (fetch_end),
    .fetch_index     (fetch_index),
    .lane_start      (lane_start),
    .lane_settle     (lane_settle),
    .lane_clear      (lane_clear)
  );

  lom_transform #(
    .LANES       (LANES),
    .FETCH_PHASE (FETCH_PHASE)
  ) u_transform (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stall           (stall),
    .match_start     (match_start),
    .match_abort     (match_abort),
    .cfg_voxel_shift (cfg_voxel_shift),
    .cfg_pose_r      (cfg_pose_r),
    .cfg_pose_t      (cfg_pose_t),
    .pass_active     (pass_active),
    .phase           (phase),
    .fetch_valid     (fetch_valid),
    .fetch_end       (fetch_end),
    .fetch_index     (fetch_index),
    .fs_rd_en        (fs_rd_en),
    .fs_rd_addr      (fs_rd_addr),
    .fs_rd_data      (fs_rd_data),
    .bucket_count    (bucket_count),
    .issue_count     (issue_count),
    .issue_valid     (issue_valid),
    .issue_end       (issue_end),
    .issue_type      (issue_type),
    .issue_q         (issue_q),
    .issue_h         (issue_h),
    .lane_start      (lane_start),
    .lane_settle     (lane_settle),
    .lane_bucket     (lane_bucket),
    .lane_count      (lane_count),
    .lane_q          (lane_q),
    .lane_type       (lane_type),
    .lane_mask       (lane_mask),
    .lane_low        (lane_low)
  );

  logic                  fit_valid;
  logic                  fit_type;
  logic [2:0][15:0]      fit_q;
  logic [2:0][18:0]      fit_h;
  logic                  fit_enough;
  logic [4:0][2:0][15:0] fit_points;
  logic [22:0]           fit_far_distance;

  lom_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .match_start      (match_start),
    .match_abort      (match_abort),
    .phase_select     (phase_select),
    .lane_list        (lane_list),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_type       (issue_type),
    .issue_q          (issue_q),
    .issue_h          (issue_h),
    .pass_flushed     (pass_flushed),
    .fit_valid        (fit_valid),
    .fit_type         (fit_type),
    .fit_q            (fit_q),
    .fit_h            (fit_h),
    .fit_enough       (fit_enough),
    .fit_points       (fit_points),
    .fit_far_distance (fit_far_distance)
  );

  // ==========================================================================
  // Fit, as the top level connects it
  // ==========================================================================

  // The accumulator's busy output is free, so a pass may end whenever the
  // fit itself is empty.
  logic              fit_clear;
  logic              row_valid;
  logic              row_used;
  logic [5:0][15:0]  row_j;
  logic [15:0]       row_r;

  assign fit_clear = match_start | match_abort;
  assign fit_busy  = fit_unit_busy | accumulator_busy;

  lom_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .clear            (fit_clear),
    .cfg_max_dist2    (cfg_max_dist2),
    .fit_valid        (fit_valid),
    .fit_type         (fit_type),
    .fit_q            (fit_q),
    .fit_h            (fit_h),
    .fit_enough       (fit_enough),
    .fit_points       (fit_points),
    .fit_far_distance (fit_far_distance),
    .row_valid        (row_valid),
    .row_used         (row_used),
    .row_j            (row_j),
    .row_r            (row_r),
    .busy             (fit_unit_busy)
  );

  // ==========================================================================
  // Mutated flag line beside the design's
  // ==========================================================================

  // The mutant's line takes the inputs of u_fit.u_flags. Registers without
  // a reset, and the clock gates' latches, power up alike in both lines.
  localparam int FLAGS_HOPS = 9;

  logic [FLAGS_HOPS-1:0][1:0] mutant_taps;
  logic [1:0]                 mutant_out;

  lom_fit_delay_mutant #(
    .WIDTH    (2),
    .HOPS     (FLAGS_HOPS),
    .FREE_HOP (2)
  ) u_flags_mutant (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (u_fit.advance),
    .hop      (u_fit.flags_hop),
    .data_in  (u_fit.flags),
    .taps     (mutant_taps),
    .data_out (mutant_out)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  for (genvar k = 0; k < FLAGS_HOPS; k++) begin : g_power_up
    always_comb begin
      if (first) begin
        assume (u_flags_mutant.g_hop[k].held == u_fit.u_flags.g_hop[k].held);
        assume (u_flags_mutant.g_hop[k].u_gate.u_icg.enable_latch
                == u_fit.u_flags.g_hop[k].u_gate.u_icg.enable_latch);
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // No record stands at the checked stage in a stall, so the mutant's hop
  // is clocked exactly when the design's is
  always_comb begin
    if (reset_seen) begin
      assert (!(u_fit.stall && u_fit.stage[CHECK_STAGE]));
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (mutant_taps == u_fit.flags_taps);
      assert (mutant_out == u_fit.flags_at_unit);
    end
  end

endmodule
