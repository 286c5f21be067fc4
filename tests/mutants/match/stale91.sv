// ============================================================================
// stale91.sv : lane 2's stale list meets no feature in the merge
// ============================================================================

module stale91 (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              lite_reset,
  input  logic [2:0]                        command_toggle,
  input  logic                              sel_done,
  input  logic                              map_done,
  input  logic [10:0]                       feat_count,
  input  logic                              fit_busy,
  input  logic                              outbuf_stall,
  input  logic [3:0]                        cfg_voxel_shift,
  input  logic [8:0][15:0]                  cfg_pose_r,
  input  logic [2:0][15:0]                  cfg_pose_t,
  input  logic [127:0]                      fs_rd_data,
  input  logic [255:0][3:0]                 bucket_count,
  input  logic [63:0]                       lane_word,
  input  logic [7:0][4:0][58:0]             other_lists
);

  localparam int LANES  = 8;
  localparam int ISSUE  = 4;
  localparam int FETCH  = 3;
  localparam int REGION = lom_pkg::REGION_CENTRE;

  logic [lom_pkg::STALL_COPIES-1:0]  match_stall_src;
  logic [lom_pkg::STALL_COPIES-1:0]  outbuf_stall_src;
  logic                              stall;

  assign outbuf_stall_src = {lom_pkg::STALL_COPIES{outbuf_stall}};
  assign stall            = match_stall_src[REGION] | outbuf_stall;

  logic [7:0][3:0]              issue_count;
  logic                         issue_valid;
  logic                         issue_end;
  logic                         issue_type;
  logic [2:0][15:0]             issue_q;
  logic [2:0][18:0]             issue_h;
  logic                         pass_active;
  logic [1:0]                   phase;
  logic [ISSUE-1:0]             phase_select;
  logic                         fetch_valid;
  logic                         fetch_end;
  logic [9:0]                   fetch_index;
  logic                         pass_flushed;
  logic                         match_done;
  logic [LANES-1:0]             lane_start;
  logic [LANES-1:0]             lane_settle;
  logic [LANES-1:0]             lane_clear;
  logic [LANES-1:0][0:0][4:0]   lane_bucket;
  logic [LANES-1:0][0:0][3:0]   lane_count;
  logic [LANES-1:0][2:0][15:0]  lane_q;
  logic [LANES-1:0]             lane_type;
  logic [LANES-1:0][14:0]       lane_mask;
  logic [LANES-1:0][0:0][2:0][14:0] lane_low;
  logic                         fs_rd_en;
  logic [8:0]                   fs_rd_addr;

  // --------------------------------------------------------------------------
  // Pass control and transform, as the match subsystem wires them
  // --------------------------------------------------------------------------

  // Phase commands come from the design's own control, which starts no
  // pass while one is busy
  logic match_start;
  logic match_abort;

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
    .FETCH_PHASE (FETCH)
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
    .fetch_valid     (fetch_valid),
    .fetch_end       (fetch_end),
    .fetch_index     (fetch_index),
    .lane_start      (lane_start),
    .lane_settle     (lane_settle),
    .lane_clear      (lane_clear)
  );

  lom_transform #(
    .LANES       (LANES),
    .FETCH_PHASE (FETCH)
  ) transform (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // --------------------------------------------------------------------------
  // Lane 2
  // --------------------------------------------------------------------------

  logic              lane_ce;
  logic [7:0]        lane_addr;
  logic [4:0][58:0]  lane_finished;

  lom_lane #(
    .LANES (LANES)
  ) lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .clear        (lane_clear[2]),
    .start        (lane_start[2]),
    .bucket       (lane_bucket[2]),
    .count        (lane_count[2]),
    .feature_q    (lane_q[2]),
    .feature_type (lane_type[2]),
    .voxel_mask   (lane_mask[2]),
    .voxel_low    (lane_low[2]),
    .bank_ce      (lane_ce),
    .bank_addr    (lane_addr),
    .bank_rdata   (lane_word),
    .finished     (lane_finished)
  );

  // Stale list monitor of the lane proof
  logic list_dirty     = 1'b1;
  logic finished_stale = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || lane_clear[2]) begin
      list_dirty <= 1'b1;
    end else if (lane.offset_start) begin
      list_dirty <= 1'b0;
    end
    if (lane.offset_start) begin
      finished_stale <= list_dirty;
    end
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [LANES-1:0][4:0][58:0] lane_lists;

  always_comb begin
    lane_lists    = other_lists;
    lane_lists[2] = lane_finished;
  end

  lom_merge #(
    .LANES (LANES)
  ) merge (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stall            (stall),
    .match_start      (match_start),
    .match_abort      (match_abort),
    .phase_select     (phase_select),
    .lane_list        (lane_lists),
    .issue_valid      (issue_valid),
    .issue_end        (issue_end),
    .issue_type       (issue_type),
    .issue_q          (issue_q),
    .issue_h          (issue_h),
    .pass_flushed     (pass_flushed),
    .fit_valid        (),
    .fit_type         (),
    .fit_q            (),
    .fit_h            (),
    .fit_enough       (),
    .fit_points       (),
    .fit_far_distance ()
  );


  // --------------------------------------------------------------------------
  // Bucket counts
  // --------------------------------------------------------------------------

  // The map fill adds to a bucket count only while its bit 3 is clear, and
  // clears every count at a reset and at map_start, so no count exceeds 8.
  always_comb begin
    for (int bucket = 0; bucket < 256; bucket++) begin
      assume (bucket_count[bucket] <= 4'd8);
    end
  end

  // The selector stops counting features at 1,024
  always_comb begin
    assume (feat_count <= 11'd1024);
  end

  // --------------------------------------------------------------------------
  // Reset at the start
  // --------------------------------------------------------------------------

  logic first   = 1'b1;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (match_start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Feature tokens from the merge's last stage (0) back to the fetch (6).
  // A stage keeps its token until it loads the next, so the end token of a
  // pass can stand in several stages, but no feature stands behind it.
  logic [6:0] token_valid;
  logic [6:0] token_end;

  assign token_valid = {transform.fetch_token_valid, transform.middle_valid, transform.late_valid,
                        transform.issue_valid, merge.meta_valid[0], merge.meta_valid[1],
                        merge.meta_valid[2]};

  assign token_end   = {transform.fetch_token_end, transform.middle_end, transform.late_end,
                        transform.issue_end, merge.meta_end[0], merge.meta_end[1],
                        merge.meta_end[2]};

  always_comb begin
    if (!first) begin
      assert (control.phase_select == 4'(1) << control.phase);
      assert (control.slot_cycle <= control.slot_last);
      assert (control.slot_last >= 5'd3 && control.slot_last <= 5'd7);
      assert (control.phase == (control.slot_cycle < 5'd4 ? 2'(control.slot_cycle) : 2'd0));
      if (control.pass_active) begin
        assert (commands.phase_busy[2] || match_abort);
      end
      if (started) begin
        assert (control.feature_total <= 11'd1024);
        assert (control.feature_next <= control.feature_total + 11'd1);
      end else begin
        assert (token_valid == '0 && token_end == '0 && !control.pass_active);
      end
      if (!control.pass_active || control.done_armed || pass_flushed) begin
        assert (token_valid == '0);
      end
      for (int stage = 0; stage < 7; stage++) begin
        if (token_end[stage]) begin
          assert (!token_valid[stage]);
          assert (control.feature_next > control.feature_total);
          for (int behind = stage + 1; behind < 7; behind++) begin
            assert (!token_valid[behind]);
          end
        end
      end
      if (list_dirty) begin
        assert (merge.meta_valid == '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------

  // The merge takes lane 2 in phase 1 and loads the fit from it at the next
  // phase 0, with the feature of its middle stage shifted to the last
  always_comb begin
    if (!first && finished_stale) begin
`ifdef WRONG_INVARIANT
      // No feature at all in the merge, to see the window meet one
      assert (merge.meta_valid == '0);
`else
      assert (!merge.meta_valid[1] && !merge.meta_valid[2]);
`endif
    end
  end

endmodule
