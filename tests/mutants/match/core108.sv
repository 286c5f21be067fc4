// ============================================================================
// core108.sv : pass control, transform and merge with mutant 108
// ============================================================================

module core108_copy #(
  parameter bit MUTANT = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        match_start,
  input  logic                        match_abort,
  input  logic [10:0]                 feat_count,
  input  logic                        fit_busy,
  input  logic                        outbuf_stall,
  input  logic [3:0]                  cfg_voxel_shift,
  input  logic [8:0][15:0]            cfg_pose_r,
  input  logic [2:0][15:0]            cfg_pose_t,
  input  logic [127:0]                fs_rd_data,
  input  logic [255:0][3:0]           bucket_count,
  input  logic [7:0][4:0][58:0]       lane_lists
);

  localparam int LANES  = 8;
  localparam int FETCH  = 3;
  localparam int REGION = lom_pkg::REGION_CENTRE;

  logic [lom_pkg::STALL_COPIES-1:0]  match_stall_src;
  logic                              stall;

  assign stall = match_stall_src[REGION] | outbuf_stall;

  logic [7:0][3:0]                   issue_count;
  logic                              issue_valid;
  logic                              issue_end;
  logic                              issue_type;
  logic [2:0][15:0]                  issue_q;
  logic [2:0][18:0]                  issue_h;
  logic                              pass_active;
  logic [1:0]                        phase;
  logic [3:0]                        phase_select;
  logic                              fetch_valid;
  logic                              fetch_end;
  logic [9:0]                        fetch_index;
  logic                              pass_flushed;
  logic                              match_done;
  logic [LANES-1:0]                  lane_start;
  logic [LANES-1:0]                  lane_settle;
  logic [LANES-1:0]                  lane_clear;
  logic [LANES-1:0][0:0][4:0]        lane_bucket;
  logic [LANES-1:0][0:0][3:0]        lane_count;
  logic [LANES-1:0][2:0][15:0]       lane_q;
  logic [LANES-1:0]                  lane_type;
  logic [LANES-1:0][14:0]            lane_mask;
  logic [LANES-1:0][0:0][2:0][14:0]  lane_low;
  logic                              fs_rd_en;
  logic [8:0]                        fs_rd_addr;
  logic                              fit_valid;
  logic                              fit_type;
  logic [2:0][15:0]                  fit_q;
  logic [2:0][18:0]                  fit_h;
  logic                              fit_enough;
  logic [4:0][2:0][15:0]             fit_points;
  logic [22:0]                       fit_far_distance;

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

  if (MUTANT) begin : g_transform
    lom_transform_m108 #(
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
  end else begin : g_transform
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
    .fit_valid        (fit_valid),
    .fit_type         (fit_type),
    .fit_q            (fit_q),
    .fit_h            (fit_h),
    .fit_enough       (fit_enough),
    .fit_points       (fit_points),
    .fit_far_distance (fit_far_distance)
  );

endmodule

module core108 (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lite_reset,
  input  logic [2:0]                  command_toggle,
  input  logic                        sel_done,
  input  logic                        map_done,
  input  logic [10:0]                 feat_count,
  input  logic                        fit_busy,
  input  logic                        outbuf_stall,
  input  logic [3:0]                  cfg_voxel_shift,
  input  logic [8:0][15:0]            cfg_pose_r,
  input  logic [2:0][15:0]            cfg_pose_t,
  input  logic [127:0]                fs_rd_data,
  input  logic [255:0][3:0]           bucket_count,
  input  logic [7:0][4:0][58:0]       lane_lists
);

  // Phase commands come from the design's own control, which starts no
  // pass while one is busy
  logic match_start;
  logic match_abort;
  logic match_done;

  assign match_done = original.match_done;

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

  core108_copy #(.MUTANT (0)) original (.*);
  core108_copy #(.MUTANT (1)) mutant (.*);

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
  // Data path
  // --------------------------------------------------------------------------

  // The mutant changes the clock enable of the late token registers alone,
  // and no register of the transform's data path reads them (the build step
  // lists the fan-out of the late registers). The bucket of each bank is cut
  // out of both transforms, left free and kept the same in both. The
  // coordinates, the voxel corners and the merge's lists are not compared.
  always_comb begin
    assume (original.g_transform.transform.bucket == mutant.g_transform.transform.bucket);
  end

  // --------------------------------------------------------------------------
  // Type copy monitor
  // --------------------------------------------------------------------------

  // loose[l] is set while lane l's feature copy was last taken from an
  // issue register without a feature, or still holds its power-up value
  logic [7:0] loose = 8'hFF;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (original.lane_settle[lane]) begin
        loose[lane] <= !original.issue_valid;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Claim
  // --------------------------------------------------------------------------

  always_comb begin
    if (!first) begin
      assert (original.match_done == mutant.match_done);
      assert (original.match_stall_src == mutant.match_stall_src);
      assert (original.fs_rd_en == mutant.fs_rd_en);
      assert (original.fs_rd_addr == mutant.fs_rd_addr);
      assert (original.issue_valid == mutant.issue_valid);
      assert (original.issue_end == mutant.issue_end);
      assert (original.issue_count == mutant.issue_count);
      assert (original.lane_start == mutant.lane_start);
      assert (original.lane_settle == mutant.lane_settle);
      assert (original.lane_clear == mutant.lane_clear);
      assert (original.lane_count == mutant.lane_count);
      assert (original.pass_flushed == mutant.pass_flushed);
      assert (original.fit_valid == mutant.fit_valid);
`ifdef WRONG_CLAIM
      // The type bit claimed equal also without a feature, to see it fail
      assert (original.issue_type == mutant.issue_type);
`else
      if (original.issue_valid) begin
        assert (original.issue_type == mutant.issue_type);
      end
`endif
      for (int lane = 0; lane < 8; lane++) begin
        if (!loose[lane]) begin
          assert (original.lane_type[lane] == mutant.lane_type[lane]);
        end
      end
      if (original.fit_valid) begin
        assert (original.fit_type == mutant.fit_type);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Feature tokens of the design's copy from the merge's last stage (0) back
  // to the fetch (6). A stage keeps its token until it loads the next, so
  // the end token of a pass can stand in up to three neighbouring stages
  // before the merge, but no feature stands behind it.
  logic [6:0] token_valid;
  logic [6:0] token_end;

  assign token_valid = {original.g_transform.transform.fetch_token_valid,
                        original.g_transform.transform.middle_valid,
                        original.g_transform.transform.late_valid, original.issue_valid,
                        original.merge.meta_valid[0], original.merge.meta_valid[1],
                        original.merge.meta_valid[2]};
  assign token_end   = {original.g_transform.transform.fetch_token_end,
                        original.g_transform.transform.middle_end,
                        original.g_transform.transform.late_end, original.issue_end,
                        original.merge.meta_end[0], original.merge.meta_end[1],
                        original.merge.meta_end[2]};

  always_comb begin
    if (!first) begin
      assert (original.control.phase_select == 4'(1) << original.control.phase);
      assert (original.control.slot_cycle <= original.control.slot_last);
      assert (original.control.slot_last >= 5'd3 && original.control.slot_last <= 5'd7);
      assert (original.control.phase == (original.control.slot_cycle < 5'd4
                                         ? 2'(original.control.slot_cycle) : 2'd0));
      if (original.pass_active) begin
        assert (commands.phase_busy[2] || match_abort);
      end
      if (started) begin
        assert (original.control.feature_total <= 11'd1024);
        assert (original.control.feature_next <= original.control.feature_total + 11'd1);
      end else begin
        assert (token_valid == '0 && token_end == '0 && !original.pass_active);
      end
      if (!original.pass_active || original.control.done_armed || original.pass_flushed) begin
        assert (token_valid == '0);
        assert (token_end[6:3] == '0);
        assert (!mutant.g_transform.transform.late_valid);
        assert (!mutant.g_transform.transform.late_end);
      end
      assert ($countones(token_end) <= 3);
      if (token_end[2:0] != '0) begin
        assert ($countones(token_end) == 1);
      end
      for (int stage = 0; stage < 7; stage++) begin
        if (token_end[stage]) begin
          assert (!token_valid[stage]);
          assert (original.control.feature_next > original.control.feature_total);
          for (int behind = stage + 1; behind < 7; behind++) begin
            assert (!token_valid[behind]);
            if (token_end[behind]) begin
              for (int between = stage + 1; between < behind; between++) begin
                assert (token_end[between]);
              end
            end
          end
        end
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (original.merge.meta_valid[stage]) begin
          assert (original.merge.meta_type[stage] == mutant.merge.meta_type[stage]);
        end
      end
    end
  end

endmodule
