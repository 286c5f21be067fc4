// ============================================================================
// lom_fit_covariance.sv : scaled covariance of the five nearest points
// ============================================================================

module lom_fit_covariance #(
  parameter int ISSUE = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [ISSUE+2:0]      step,
  input  logic [4:0][2:0][11:0] local_points,
  output logic [2:0][14:0]      point_sum,
  output logic [5:0][27:0]      covariance
);

  // Entries in the order 00 11 22 01 02 12. Point 4 is the origin of the
  // differences d_i, so A_ab = sum over i < 4 of d_ia * (5 d_ib - S_b),
  // which is exactly 5 sum u_ia u_ib - s_a s_b with four products.
  localparam int MULTIPLIERS = 24 / ISSUE;
  localparam int ROW [6]     = '{0, 1, 2, 0, 0, 1};
  localparam int COLUMN [6]  = '{0, 1, 2, 1, 2, 2};

  logic signed [11:0] u [5][3];
  logic signed [12:0] difference_next [4][3];
  logic signed [14:0] difference_sum_next [3];
  logic signed [14:0] point_sum_next [3];

  logic signed [12:0] difference [4][3];
  logic signed [14:0] difference_sum [3];
  logic signed [14:0] point_sum_q [3];

  logic gated_first;

  // ==========================================================================
  // Differences and sums
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int a = 0; a < 3; a++) begin
        u[i][a] = local_points[i][a];
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int i = 0; i < 4; i++) begin
        difference_next[i][a] = 13'(u[i][a]) - 13'(u[4][a]);
      end
      difference_sum_next[a] = 15'(u[0][a]) + 15'(u[1][a]) + 15'(u[2][a]) + 15'(u[3][a])
                             - (15'(u[4][a]) <<< 2);
      point_sum_next[a]      = 15'(u[0][a]) + 15'(u[1][a]) + 15'(u[2][a]) + 15'(u[3][a])
                             + 15'(u[4][a]);
    end
  end

  lom_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (advance & step[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_first)
  );

  always_ff @(posedge gated_first) begin
    difference     <= difference_next;
    difference_sum <= difference_sum_next;
    point_sum_q    <= point_sum_next;
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      point_sum[a] = point_sum_q[a];
    end
  end

  // ==========================================================================
  // Products, shared over the issue interval
  // ==========================================================================

  logic signed [12:0] operand_x_next [MULTIPLIERS];
  logic signed [16:0] operand_y_next [MULTIPLIERS];
  logic signed [12:0] operand_x [MULTIPLIERS];
  logic signed [16:0] operand_y [MULTIPLIERS];
  logic               operand_enable;
  logic               gated_operand;

  // Operands for phase p: point p mod 4, entry k + MULTIPLIERS * (p / 4)
  always_comb begin
    for (int k = 0; k < MULTIPLIERS; k++) begin
      logic signed [12:0] x;
      logic signed [12:0] y;
      logic signed [14:0] y_sum;
      x     = '0;
      y     = '0;
      y_sum = '0;
      for (int p = 0; p < ISSUE; p++) begin
        x     = x | ({13{step[1+p]}} & difference[p % 4][ROW[k + MULTIPLIERS * (p / 4)]]);
        y     = y | ({13{step[1+p]}} & difference[p % 4][COLUMN[k + MULTIPLIERS * (p / 4)]]);
        y_sum = y_sum | ({15{step[1+p]}} & difference_sum[COLUMN[k + MULTIPLIERS * (p / 4)]]);
      end
      operand_x_next[k] = x;
      operand_y_next[k] = 17'(y) * 17'sd5 - 17'(y_sum);
    end
  end

  assign operand_enable = advance & |step[ISSUE:1];

  lom_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (operand_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_operand)
  );

  always_ff @(posedge gated_operand) begin
    operand_x <= operand_x_next;
    operand_y <= operand_y_next;
  end

  // Products are registered before they are added, so that no stage holds
  // both a multiplier and an accumulator.
  logic signed [27:0] product [MULTIPLIERS];
  logic               gated_product;

  lom_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (advance & |step[ISSUE+1:2]),
    .scan_en   (scan_en),
    .gated_clk (gated_product)
  );

  always_ff @(posedge gated_product) begin
    for (int k = 0; k < MULTIPLIERS; k++) begin
      product[k] <= 28'(operand_x[k] * operand_y[k]);
    end
  end

  // Accumulate into the entry registers, modulo 2^28: every entry fits
  for (genvar e = 0; e < 6; e++) begin : g_entry
    localparam int K     = e % MULTIPLIERS;
    localparam int GROUP = e / MULTIPLIERS;

    logic               enable;
    logic               first;
    logic               gated;
    logic signed [27:0] held;

    assign enable = advance & |step[3+4*GROUP +: 4];
    assign first  = step[3+4*GROUP];

    lom_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    always_ff @(posedge gated) begin
      held <= first ? product[K] : held + product[K];
    end

    assign covariance[e] = held;
  end

endmodule
