// ============================================================================
// lom_fit_edge.sv : offset of the feature from the fitted line
// ============================================================================

module lom_fit_edge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [3:0]       step,
  input  logic [2:0][14:0] point_sum,
  input  logic [2:0][15:0] direction,
  output logic [2:0][31:0] offset
);

  // W = -s, P = rnd(W . n, 14), G_a = W_a 2^14 - P n_a. The multipliers form
  // W_a n_a in step 0 and P n_a in step 3, and the offset register holds both.
  logic signed [15:0] negated [3];
  logic signed [15:0] line_position;
  logic signed [31:0] result [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      negated[a] = -16'(signed'(point_sum[a]));
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [31:0] result_next [3];
  logic               gated_result;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic signed [15:0] factor;
      logic signed [31:0] product;
      factor         = step[3] ? line_position : negated[a];
      product        = factor * signed'(direction[a]);
      result_next[a] = step[3] ? (32'(negated[a]) <<< 14) - product : product;
    end
  end

  lom_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (advance & (step[0] | step[3])),
    .scan_en   (scan_en),
    .gated_clk (gated_result)
  );

  always_ff @(posedge gated_result) begin
    result <= result_next;
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      offset[a] = result[a];
    end
  end

  // ==========================================================================
  // Dot product and its rounding
  // ==========================================================================

  logic signed [30:0] dot;
  logic               gated_dot;

  lom_clock_gate u_gate_dot (
    .clk       (clk),
    .enable    (advance & step[1]),
    .scan_en   (scan_en),
    .gated_clk (gated_dot)
  );

  always_ff @(posedge gated_dot) begin
    dot <= 31'(result[0]) + 31'(result[1]) + 31'(result[2]);
  end

  logic [15:0] line_position_next;
  logic        gated_position;

  lom_round #(
    .IN_WIDTH  (31),
    .OUT_WIDTH (16),
    .SHIFT     (14)
  ) u_round (
    .value  (dot),
    .result (line_position_next)
  );

  lom_clock_gate u_gate_position (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_position)
  );

  always_ff @(posedge gated_position) begin
    line_position <= line_position_next;
  end

endmodule
