// ============================================================================
// lom_fit_covariance.sv : scaled covariance of the five nearest points
// ============================================================================

module lom_fit_covariance (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [5:0]            step,
  input  logic [4:0][2:0][11:0] local_points,
  output logic [2:0][14:0]      point_sum,
  output logic [5:0][27:0]      covariance
);

  // Steps: 0 forms s, 1 the differences d_i = u_i - u_4 and the factors
  // f_i = 5 u_i - s, and 2 to 5 add the products of point i = step - 2.
  // The entries are valid in the step after, in the order 00 11 22 01 02
  // 12, and A_ab = sum over i < 4 of d_ia f_ib, which is exactly
  // 5 sum u_ia u_ib - s_a s_b with four products.
  localparam int ROW [6]    = '{0, 1, 2, 0, 0, 1};
  localparam int COLUMN [6] = '{0, 1, 2, 1, 2, 2};

  logic signed [11:0] u [5][3];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int a = 0; a < 3; a++) begin
        u[i][a] = local_points[i][a];
      end
    end
  end

  // ==========================================================================
  // Point sum s
  // ==========================================================================

  logic signed [14:0] sum [3];
  logic               gated_sum;

  lom_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (advance & step[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_sum)
  );

  always_ff @(posedge gated_sum) begin
    for (int a = 0; a < 3; a++) begin
      sum[a] <= 15'(u[0][a]) + 15'(u[1][a]) + 15'(u[2][a]) + 15'(u[3][a]) + 15'(u[4][a]);
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      point_sum[a] = sum[a];
    end
  end

  // ==========================================================================
  // Differences and factors, turned one point per product step
  // ==========================================================================

  // |f_ia| is at most 20,475, so 16 bits hold it
  logic signed [12:0] difference [4][3];
  logic signed [15:0] factor [4][3];
  logic               gated_operand;

  lom_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (advance & |step[4:1]),
    .scan_en   (scan_en),
    .gated_clk (gated_operand)
  );

  always_ff @(posedge gated_operand) begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 3; a++) begin
        if (step[1]) begin
          difference[i][a] <= 13'(u[i][a]) - 13'(u[4][a]);
          factor[i][a]     <= (16'(u[i][a]) <<< 2) + 16'(u[i][a]) - 16'(sum[a]);
        end else begin
          difference[i][a] <= difference[(i + 1) % 4][a];
          factor[i][a]     <= factor[(i + 1) % 4][a];
        end
      end
    end
  end

  // ==========================================================================
  // Products, added into the entries modulo 2^28: every entry fits
  // ==========================================================================

  for (genvar e = 0; e < 6; e++) begin : g_entry
    logic               gated;
    logic signed [27:0] product;
    logic signed [27:0] held;

    assign product = 28'(difference[0][ROW[e]] * factor[0][COLUMN[e]]);

    lom_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & |step[5:2]),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    always_ff @(posedge gated) begin
      held <= step[2] ? product : held + product;
    end

    assign covariance[e] = held;
  end

endmodule
