// ============================================================================
// lom_match.sv : map, transform, search lanes and merge
// ============================================================================

module lom_match #(
  parameter int LANES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  s_map_tvalid,
  output logic                                  s_map_tready,
  input  logic [63:0]                           s_map_tdata,
  input  logic                                  s_map_tlast,

  input  logic                                  map_start,
  output logic                                  map_done,
  input  logic                                  match_start,
  input  logic                                  match_abort,
  output logic                                  match_done,

  input  logic [3:0]                            cfg_voxel_shift,
  input  logic [8:0][15:0]                      cfg_pose_r,
  input  logic [2:0][15:0]                      cfg_pose_t,
  input  logic [10:0]                           feat_count,
  output logic [11:0]                           map_count,
  output logic [15:0]                           map_dropped,

  output logic                                  fs_rd_en,
  output logic [8:0]                            fs_rd_addr,
  input  logic [127:0]                          fs_rd_data,

  output logic [lom_pkg::STALL_COPIES-1:0]      match_stall_src,
  input  logic [lom_pkg::STALL_COPIES-1:0]      outbuf_stall_src,

  output logic                                  fit_valid,
  output logic                                  fit_type,
  output logic [2:0][15:0]                      fit_q,
  output logic [2:0][18:0]                      fit_h,
  output logic                                  fit_enough,
  output logic [4:0][2:0][15:0]                 fit_points,
  output logic [22:0]                           fit_far_distance,
  input  logic                                  fit_busy
);

  localparam int BANKS          = lom_pkg::BANKS;
  localparam int BANKS_PER_LANE = BANKS / LANES;
  localparam int PHASE_BITS     = $clog2(32 / LANES);
  localparam int REGION         = lom_pkg::REGION_CENTRE;

  // Store request phase: the transform takes 8 cycles from the request to
  // the lane copies, which must load in the last cycle of a slot
  localparam int ISSUE          = 32 / LANES;
  localparam int FETCH_PHASE    = ((ISSUE - 9) % ISSUE + ISSUE) % ISSUE;

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("LANES must be 4 or 8");
  end

  // ==========================================================================
  // Stall
  // ==========================================================================

  // The lanes and map fill are never held. The transform and the merge sit
  // in the centre region and OR its copies.
  logic stall;
  logic outbuf_stall;

  assign outbuf_stall = outbuf_stall_src[REGION];
  assign stall        = match_stall_src[REGION] | outbuf_stall;

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic [BANKS*32-1:0][3:0]                         bucket_count;
  logic [BANKS-1:0]                                 lane_ce;
  logic [BANKS-1:0][7:0]                            lane_addr;
  logic [BANKS-1:0][63:0]                           bank_rdata;

  logic                                             pass_active;
  logic [PHASE_BITS-1:0]                            phase;
  logic [ISSUE-1:0]                                 phase_select;
  logic                                             fetch_valid;
  logic                                             fetch_end;
  logic [9:0]                                       fetch_index;
  logic                                             pass_flushed;

  logic [BANKS-1:0][3:0]                            issue_count;
  logic                                             issue_valid;
  logic                                             issue_end;
  logic                                             issue_type;
  logic [2:0][15:0]                                 issue_q;
  logic [2:0][18:0]                                 issue_h;

  logic [LANES-1:0]                                 lane_start;
  logic [LANES-1:0]                                 lane_settle;
  logic [LANES-1:0]                                 lane_clear;
  logic [LANES-1:0][BANKS_PER_LANE-1:0][4:0]        lane_bucket;
  logic [LANES-1:0][BANKS_PER_LANE-1:0][3:0]        lane_count;
  logic [LANES-1:0][2:0][15:0]                      lane_q;
  logic [LANES-1:0]                                 lane_type;
  logic [LANES-1:0][14:0]                           lane_mask;
  logic [LANES-1:0][BANKS_PER_LANE-1:0][2:0][14:0]  lane_low;
  logic [LANES-1:0][4:0][58:0]                      lane_list;

  // ==========================================================================
  // Map
  // ==========================================================================

  lom_map_store u_map_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .s_map_tvalid    (s_map_tvalid),
    .s_map_tready    (s_map_tready),
    .s_map_tdata     (s_map_tdata),
    .s_map_tlast     (s_map_tlast),
    .map_start       (map_start),
    .map_done        (map_done),
    .cfg_voxel_shift (cfg_voxel_shift),
    .map_count       (map_count),
    .map_dropped     (map_dropped),
    .bucket_count    (bucket_count),
    .lane_ce         (lane_ce),
    .lane_addr       (lane_addr),
    .bank_rdata      (bank_rdata)
  );

  // ==========================================================================
  // Pass control
  // ==========================================================================

  lom_match_control #(
    .LANES       (LANES),
    .FETCH_PHASE (FETCH_PHASE)
  ) u_control (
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

  // ==========================================================================
  // Transform and broadcast
  // ==========================================================================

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

  // ==========================================================================
  // Search lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [BANKS_PER_LANE-1:0]        bank_ce;
    logic [7:0]                       bank_addr;
    logic [BANKS_PER_LANE-1:0][63:0]  lane_rdata;

    lom_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear        (lane_clear[lane]),
      .start        (lane_start[lane]),
      .bucket       (lane_bucket[lane]),
      .count        (lane_count[lane]),
      .feature_q    (lane_q[lane]),
      .feature_type (lane_type[lane]),
      .voxel_mask   (lane_mask[lane]),
      .voxel_low    (lane_low[lane]),
      .bank_ce      (bank_ce),
      .bank_addr    (bank_addr),
      .bank_rdata   (lane_rdata),
      .finished     (lane_list[lane])
    );

    for (genvar local_bank = 0; local_bank < BANKS_PER_LANE; local_bank++) begin : g_bank
      assign lane_ce[lane * BANKS_PER_LANE + local_bank]   = bank_ce[local_bank];
      assign lane_addr[lane * BANKS_PER_LANE + local_bank] = bank_addr;
      assign lane_rdata[local_bank]                        = bank_rdata[lane * BANKS_PER_LANE + local_bank];
    end
  end

  // ==========================================================================
  // Merge and fit interface
  // ==========================================================================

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

endmodule
