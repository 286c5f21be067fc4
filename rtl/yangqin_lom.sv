// ============================================================================
// yangqin_lom.sv : lidar odometry engine top level
// ============================================================================

module yangqin_lom #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  input  logic         s_pt_tvalid,
  output logic         s_pt_tready,
  input  logic [63:0]  s_pt_tdata,
  input  logic         s_pt_tlast,

  input  logic         s_map_tvalid,
  output logic         s_map_tready,
  input  logic [63:0]  s_map_tdata,
  input  logic         s_map_tlast,

  output logic         m_feat_tvalid,
  input  logic         m_feat_tready,
  output logic [63:0]  m_feat_tdata,
  output logic         m_feat_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         irq,

  input  logic         scan_en,
  input  logic [lom_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [lom_pkg::SCAN_CHAINS-1:0] scan_out
);

  localparam int COPIES = lom_pkg::STALL_COPIES;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Register block to core
  logic               lite_reset;
  logic [2:0]         command_toggle;
  logic [3:0]         cfg_voxel_shift;
  logic [7:0]         cfg_lines_per_sweep;
  logic [10:0]        cfg_line_cap;
  logic [3:0]         cfg_min_gap;
  logic [15:0]        cfg_edge_thr;
  logic [15:0]        cfg_plane_thr;
  logic [23:0]        cfg_max_dist2;
  logic [8:0][15:0]   cfg_pose_r;
  logic [2:0][15:0]   cfg_pose_t;

  // Core to register block
  logic [2:0]         phase_busy;
  logic               core_reset;
  logic [2:0]         done_toggle;
  logic               error_toggle;
  logic [31:0]        pass_cycles;

  // Phase pulses
  logic               sel_start;
  logic               map_start;
  logic               match_start;
  logic               match_abort;
  logic               sel_done;
  logic               map_done;
  logic               match_done;

  // Selector to store and output buffer
  logic               feature_valid;
  logic [63:0]        feature_data;
  logic [9:0]         feature_index;
  logic               sweep_end;
  logic [10:0]        feat_count;

  // Feature store read port
  logic               fs_rd_en;
  logic [8:0]         fs_rd_addr;
  logic [127:0]       fs_rd_data;

  // Stall sources
  logic [COPIES-1:0]  match_stall_src;
  logic [COPIES-1:0]  outbuf_stall_src;

  // Match to fit
  logic                   fit_valid;
  logic                   fit_type;
  logic [2:0][15:0]       fit_q;
  logic [2:0][18:0]       fit_h;
  logic                   fit_enough;
  logic [4:0][2:0][15:0]  fit_points;
  logic [22:0]            fit_far_distance;
  logic                   fit_busy;
  logic                   fit_clear;
  logic                   fit_unit_busy;
  logic                   accumulator_busy;

  // Fit to accumulator
  logic               row_valid;
  logic               row_used;
  logic [5:0][15:0]   row_j;
  logic [15:0]        row_r;

  // Results
  logic [11:0]        map_count;
  logic [15:0]        map_dropped;
  logic [20:0][47:0]  jtj;
  logic [5:0][47:0]   jtr;
  logic [10:0]        used_count;
  logic [10:0]        skipped_count;

  // ==========================================================================
  // Register block and phase control
  // ==========================================================================

  lom_regs u_regs (
    .lite_clk            (lite_clk),
    .lite_rst_n          (lite_rst_n),
    .core_rst_n          (rst_n),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .irq                 (irq),
    .lite_reset          (lite_reset),
    .command_toggle      (command_toggle),
    .phase_busy          (phase_busy),
    .core_reset          (core_reset),
    .done_toggle         (done_toggle),
    .error_toggle        (error_toggle),
    .cfg_voxel_shift     (cfg_voxel_shift),
    .cfg_lines_per_sweep (cfg_lines_per_sweep),
    .cfg_line_cap        (cfg_line_cap),
    .cfg_min_gap         (cfg_min_gap),
    .cfg_edge_thr        (cfg_edge_thr),
    .cfg_plane_thr       (cfg_plane_thr),
    .cfg_max_dist2       (cfg_max_dist2),
    .cfg_pose_r          (cfg_pose_r),
    .cfg_pose_t          (cfg_pose_t),
    .feat_count          (feat_count),
    .map_count           (map_count),
    .map_dropped         (map_dropped),
    .used_count          (used_count),
    .skipped_count       (skipped_count),
    .pass_cycles         (pass_cycles),
    .jtj                 (jtj),
    .jtr                 (jtr)
  );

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
  // Selection
  // ==========================================================================

  lom_selector u_selector (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .match_stall_src     (match_stall_src),
    .outbuf_stall_src    (outbuf_stall_src),
    .sel_start           (sel_start),
    .cfg_lines_per_sweep (cfg_lines_per_sweep),
    .cfg_line_cap        (cfg_line_cap),
    .cfg_min_gap         (cfg_min_gap),
    .cfg_edge_thr        (cfg_edge_thr),
    .cfg_plane_thr       (cfg_plane_thr),
    .s_pt_tvalid         (s_pt_tvalid),
    .s_pt_tready         (s_pt_tready),
    .s_pt_tdata          (s_pt_tdata),
    .s_pt_tlast          (s_pt_tlast),
    .feature_valid       (feature_valid),
    .feature_data        (feature_data),
    .feature_index       (feature_index),
    .sweep_end           (sweep_end),
    .sel_done            (sel_done),
    .feat_count          (feat_count)
  );

  lom_feature_store u_feature_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .feature_valid    (feature_valid),
    .feature_data     (feature_data),
    .feature_index    (feature_index),
    .sweep_end        (sweep_end),
    .fs_rd_en         (fs_rd_en),
    .fs_rd_addr       (fs_rd_addr),
    .fs_rd_data       (fs_rd_data)
  );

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
  // Map, search and fit
  // ==========================================================================

  lom_match #(
    .LANES (LANES)
  ) u_match (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s_map_tvalid     (s_map_tvalid),
    .s_map_tready     (s_map_tready),
    .s_map_tdata      (s_map_tdata),
    .s_map_tlast      (s_map_tlast),
    .map_start        (map_start),
    .map_done         (map_done),
    .match_start      (match_start),
    .match_abort      (match_abort),
    .match_done       (match_done),
    .cfg_voxel_shift  (cfg_voxel_shift),
    .cfg_pose_r       (cfg_pose_r),
    .cfg_pose_t       (cfg_pose_t),
    .feat_count       (feat_count),
    .map_count        (map_count),
    .map_dropped      (map_dropped),
    .fs_rd_en         (fs_rd_en),
    .fs_rd_addr       (fs_rd_addr),
    .fs_rd_data       (fs_rd_data),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .fit_valid        (fit_valid),
    .fit_type         (fit_type),
    .fit_q            (fit_q),
    .fit_h            (fit_h),
    .fit_enough       (fit_enough),
    .fit_points       (fit_points),
    .fit_far_distance (fit_far_distance),
    .fit_busy         (fit_busy)
  );

  // An aborted pass empties the fit at once; the sums are cleared at the
  // next start only.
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

  lom_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .clear            (match_start),
    .row_valid        (row_valid),
    .row_used         (row_used),
    .row_j            (row_j),
    .row_r            (row_r),
    .jtj              (jtj),
    .jtr              (jtr),
    .used_count       (used_count),
    .skipped_count    (skipped_count),
    .busy             (accumulator_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement; until then the inputs are open
  // and the outputs are held low.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
