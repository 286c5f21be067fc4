// ============================================================================
// fit_data.sv : data conditions of mutants 18 and 22 in the fit
// ============================================================================

module fit_data #(
  parameter int CHECK = 22,
  parameter bit WRONG = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        stall,
  input  logic [23:0]                 cfg_max_dist2,
  input  logic                        fit_valid,
  input  logic                        fit_type,
  input  logic [2:0][15:0]            fit_q,
  input  logic [2:0][18:0]            fit_h,
  input  logic                        fit_enough,
  input  logic [4:0][2:0][15:0]       fit_points,
  input  logic [22:0]                 fit_far_distance
);

  localparam int ISSUE = 4;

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
  // Fit
  // ==========================================================================

  // The stall is free and reaches the fit through its own copy. Records
  // keep the fit's rule of at least ISSUE advancing steps apart.
  logic               row_valid;
  logic               row_used;
  logic [5:0][15:0]   row_j;
  logic [15:0]        row_r;
  logic               busy;

  lom_fit #(
    .LANES (8)
  ) u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  ({stall, 2'b00}),
    .outbuf_stall_src (3'b000),
    .clear            (clear),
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
    .busy             (busy)
  );

  always_comb begin
    if (reset_seen && rst_n && !clear) begin
      assume (!(fit_valid && !stall && |u_fit.stage[ISSUE-1:1]));
    end
  end

  // A bad run feeds known edge records with no stall or clear, so that the
  // solver need not search the multipliers for a failing one: five points
  // on the line x = y, 100 apart, with q at the origin
  always_comb begin
    if (WRONG) begin
      assume (!stall && !clear && !fit_type);
      assume (fit_q == '0 && fit_enough && fit_far_distance == '0);
      for (int i = 0; i < 5; i++) begin
        assume (fit_points[i] == {16'd0, 16'(100 * i), 16'(100 * i)});
      end
    end
  end

  // ==========================================================================
  // Conditions
  // ==========================================================================

  // 22: the covariance that the matrix takes at stage 7 lies in the bound
  // of matrix_bound.sv. 18: N v of power iteration 1, as iteration 2 takes
  // it at stage 18, is zero or at least 2^15 in its largest magnitude.
  // WRONG halves the bound of 22 to 4 |M01| <= M00 + M11, which points on
  // the line x = y miss, and raises that of 18 to 2^23, which no N v
  // reaches with a trace of N near 2,048 and v below 2^11. Both fail on
  // the known record.
  logic signed [27:0] entry_01;
  logic        [28:0] magnitude_01;
  logic        [29:0] diagonal_sum;
  logic        [24:0] combined;

  assign entry_01     = u_fit.covariance[3];
  assign magnitude_01 = entry_01[27] ? 29'(-30'(entry_01)) : 29'(entry_01);
  assign diagonal_sum = 30'(u_fit.covariance[0]) + 30'(u_fit.covariance[1]);
  assign combined     = u_fit.g_power[1].u_power.u_norm11.combined;

  always_comb begin
    if (reset_seen && CHECK == 22 && u_fit.advance && u_fit.stage[7]) begin
      assert (u_fit.covariance[0][27] == 1'b0 && u_fit.covariance[1][27] == 1'b0
              && u_fit.covariance[2][27] == 1'b0);
      assert (31'(magnitude_01) * (WRONG ? 31'd4 : 31'd2) <= 31'(diagonal_sum));
    end
    if (reset_seen && CHECK == 18 && u_fit.advance && u_fit.stage[18]) begin
      assert (combined == '0 || combined >= (WRONG ? 25'd8388608 : 25'd32768));
    end
  end

endmodule
