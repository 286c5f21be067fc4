// ============================================================================
// selector_end.sv : no sweep end at a selection start
// ============================================================================

module selector_end #(
  parameter bit WRONG = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              lite_reset,
  input  logic [2:0]                        command_toggle,
  input  logic                              map_done,
  input  logic                              match_done,
  input  logic [lom_pkg::STALL_COPIES-1:0]  match_stall_src,
  input  logic [lom_pkg::STALL_COPIES-1:0]  outbuf_stall_src,
  input  logic [7:0]                        cfg_lines_per_sweep,
  input  logic [10:0]                       cfg_line_cap,
  input  logic [3:0]                        cfg_min_gap,
  input  logic [15:0]                       cfg_edge_thr,
  input  logic [15:0]                       cfg_plane_thr,
  input  logic                              s_pt_tvalid,
  input  logic [63:0]                       s_pt_tdata,
  input  logic                              s_pt_tlast
);

  logic scan_en;

  assign scan_en = 1'b0;

  // ==========================================================================
  // Reset at the start
  // ==========================================================================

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
  // Phase control and selector
  // ==========================================================================

  // Both stall sources are free, so the rule holds for any stall that the
  // match pass and the output buffer make.
  logic [2:0]  phase_busy;
  logic        core_reset;
  logic [2:0]  done_toggle;
  logic        error_toggle;
  logic        sel_start;
  logic        map_start;
  logic        match_start;
  logic        match_abort;
  logic        sel_done;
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

  logic        s_pt_tready;
  logic        feature_valid;
  logic [63:0] feature_data;
  logic [9:0]  feature_index;
  logic        sweep_end;
  logic [10:0] feat_count;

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

  // ==========================================================================
  // Property
  // ==========================================================================

  // WRONG claims that no sweep end ever comes, which a selection refutes
  always_comb begin
    if (reset_seen) begin
      assert (!(sweep_end && (WRONG || sel_start)));
    end
  end

endmodule
