// ============================================================================
// matrix_bound.sv : fit matrix against mutant 22 under the covariance bound
// ============================================================================

module matrix_bound #(
  parameter bit WRONG = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             advance,
  input  logic             record,
  input  logic             edge_feature,
  input  logic [5:0][27:0] covariance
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
  // Stages 7 to 9 of the fit's step chain
  // ==========================================================================

  // As in lom_fit: stage 7 follows stage 6 (here free), the chain moves on
  // in steps that advance and is emptied by rst_n and clear. Records may
  // come in any step, closer than the fit allows.
  logic [2:0] step;
  logic [2:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage <= '0;
    end else if (advance) begin
      stage <= step[1:0];
    end
  end

  assign step = {stage, record};

  // ==========================================================================
  // Covariance bound
  // ==========================================================================

  // M is the exact scaled covariance of five points, so its diagonal lies in
  // [0, 2^27) and 2 |M01| is at most M00 + M11. The matrix takes M in the
  // step of stage 7. WRONG drops the bound on M01, as for a matrix that is
  // not positive semidefinite, and must fail.
  logic signed [27:0] entry_01;
  logic        [28:0] magnitude_01;
  logic        [29:0] diagonal_sum;

  assign entry_01     = covariance[3];
  assign magnitude_01 = entry_01[27] ? 29'(-30'(entry_01)) : 29'(entry_01);
  assign diagonal_sum = 30'(covariance[0]) + 30'(covariance[1]);

  always_comb begin
    if (advance && step[0]) begin
      assume (covariance[0][27:27] == 1'b0 && covariance[1][27:27] == 1'b0
              && covariance[2][27:27] == 1'b0);
      if (!WRONG) begin
        assume (31'(magnitude_01) * 2 <= 31'(diagonal_sum));
      end
    end
  end

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  logic [5:0][12:0] design_matrix;
  logic [2:0][12:0] design_start;
  logic [5:0][12:0] mutant_matrix;
  logic [2:0][12:0] mutant_start;

  lom_fit_matrix u_design (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .step         (step),
    .edge_feature (edge_feature),
    .covariance   (covariance),
    .matrix       (design_matrix),
    .start        (design_start)
  );

  lom_fit_matrix_mutant u_mutant (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .step         (step),
    .edge_feature (edge_feature),
    .covariance   (covariance),
    .matrix       (mutant_matrix),
    .start        (mutant_start)
  );

  // Registers without a reset, and the clock gates' latches, power up alike
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_design.total_length == u_mutant.total_length);
      assume (u_design.magnitude == u_mutant.magnitude);
      assume (u_design.negative == u_mutant.negative);
      assume (u_design.scaled == u_mutant.scaled);
      assume (u_design.column_vector == u_mutant.column_vector);
      assume (u_design.u_gate_matrix.u_icg.enable_latch == u_mutant.u_gate_matrix.u_icg.enable_latch);
      assume (u_design.u_gate_scaled.u_icg.enable_latch == u_mutant.u_gate_scaled.u_icg.enable_latch);
      assume (u_design.u_gate_column.u_icg.enable_latch == u_mutant.u_gate_column.u_icg.enable_latch);
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // N and the start vector of the mutant equal the design's from the first
  // start column after the reset. Before it they may hold what they took
  // from registers that powered up outside the bound.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_seen && advance && step[2]) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (mutant_matrix == design_matrix);
      assert (mutant_start == design_start);
    end
  end

endmodule
