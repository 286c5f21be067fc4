// ============================================================================
// lom_fit_residual.sv : residual and Jacobian row
// ============================================================================

module lom_fit_residual (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [3:0]       step,
  input  logic [2:0][15:0] normal,
  input  logic [2:0][14:0] point_sum,
  input  logic [2:0][18:0] rotated,
  input  logic             used_next,
  output logic [5:0][15:0] jacobian,
  output logic [15:0]      residual,
  output logic             used
);

  // Step 0 forms nu_a s_a, step 1 h_b nu_c and step 2 subtracts h_c nu_b,
  // so that (a, b, c) runs over the cyclic orders of the cross product.
  localparam int NEXT [3]  = '{1, 2, 0};
  localparam int AFTER [3] = '{2, 0, 1};

  logic signed [34:0] result [3];
  logic signed [34:0] result_next [3];
  logic               gated_result;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic signed [18:0] factor;
      logic signed [15:0] component;
      logic signed [34:0] product;
      factor    = step[0] ? 19'(signed'(point_sum[a]))
                : step[1] ? signed'(rotated[NEXT[a]])
                :           signed'(rotated[AFTER[a]]);
      component = step[0] ? signed'(normal[a])
                : step[1] ? signed'(normal[AFTER[a]])
                :           signed'(normal[NEXT[a]]);
      product   = factor * component;
      result_next[a] = step[2] ? result[a] - product : product;
    end
  end

  lom_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (advance & |step[2:0]),
    .scan_en   (scan_en),
    .gated_clk (gated_result)
  );

  always_ff @(posedge gated_result) begin
    result <= result_next;
  end

  // ==========================================================================
  // Residual: -(nu . s) 13107, rounded by 2^26
  // ==========================================================================

  logic signed [30:0] dot;
  logic signed [44:0] scaled;
  logic               gated_dot;
  logic               gated_scaled;

  lom_clock_gate u_gate_dot (
    .clk       (clk),
    .enable    (advance & step[1]),
    .scan_en   (scan_en),
    .gated_clk (gated_dot)
  );

  always_ff @(posedge gated_dot) begin
    dot <= 31'(result[0]) + 31'(result[1]) + 31'(result[2]);
  end

  lom_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_scaled)
  );

  always_ff @(posedge gated_scaled) begin
    scaled <= 45'(dot) * -45'sd13107;
  end

  // ==========================================================================
  // Row
  // ==========================================================================

  logic [15:0]      residual_next;
  logic [2:0][15:0] rotation_next;
  logic             gated_row;

  lom_round #(
    .IN_WIDTH  (45),
    .OUT_WIDTH (16),
    .SHIFT     (26)
  ) u_round_residual (
    .value  (scaled),
    .result (residual_next)
  );

  for (genvar a = 0; a < 3; a++) begin : g_round
    lom_round #(
      .IN_WIDTH  (35),
      .OUT_WIDTH (16),
      .SHIFT     (14)
    ) u_round (
      .value  (result[a]),
      .result (rotation_next[a])
    );
  end

  lom_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_row)
  );

  always_ff @(posedge gated_row) begin
    jacobian <= {normal, rotation_next};
    residual <= residual_next;
    used     <= used_next;
  end

endmodule
