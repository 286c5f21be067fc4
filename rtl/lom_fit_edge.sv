// ============================================================================
// lom_fit_edge.sv : offset of the feature from the fitted line
// ============================================================================

module lom_fit_edge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [5:0]       step,
  input  logic [2:0][14:0] point_sum,
  input  logic [2:0][15:0] direction,
  output logic [2:0][12:0] scaled,
  output logic             zero
);

  // W = -s, P = rnd(W . n, 14), G_a = W_a 2^14 - P n_a. Steps: 0 takes W,
  // 1 forms W_a n_a, 2 their sum, 3 P and W_a 2^14, 4 P n_a and 5 G.
  // norm11(G) is valid in the step after. The multipliers read a factor
  // register, which holds W_a and then P, and the offset register holds
  // W_a 2^14 and then G, because the next feature's W arrives in step 4.
  logic signed [15:0] factor [3];
  logic signed [15:0] line_position_next;
  logic               gated_factor;

  lom_clock_gate u_gate_factor (
    .clk       (clk),
    .enable    (advance & (step[0] | step[3])),
    .scan_en   (scan_en),
    .gated_clk (gated_factor)
  );

  always_ff @(posedge gated_factor) begin
    for (int a = 0; a < 3; a++) begin
      factor[a] <= step[3] ? line_position_next : -16'(signed'(point_sum[a]));
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Each 16 x 16 product is kept as two partial products, of the high and
  // the low byte of n, which the next step adds.
  logic signed [23:0] product_high [3];
  logic signed [24:0] product_low [3];
  logic               gated_product;

  lom_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (advance & (step[1] | step[4])),
    .scan_en   (scan_en),
    .gated_clk (gated_product)
  );

  always_ff @(posedge gated_product) begin
    for (int a = 0; a < 3; a++) begin
      product_high[a] <= factor[a] * signed'(direction[a][15:8]);
      product_low[a]  <= factor[a] * signed'({1'b0, direction[a][7:0]});
    end
  end

  // ==========================================================================
  // Dot product and its rounding
  // ==========================================================================

  logic signed [31:0] dot;
  logic               gated_dot;

  lom_clock_gate u_gate_dot (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_dot)
  );

  always_ff @(posedge gated_dot) begin
    dot <= (32'(product_high[0]) <<< 8) + (32'(product_high[1]) <<< 8) + (32'(product_high[2]) <<< 8)
         + 32'(product_low[0]) + 32'(product_low[1]) + 32'(product_low[2]);
  end

  // rnd(x, s) with ties away from zero is (x + 2^(s-1) - [x < 0]) >>> s
  // Saturate a rounded value to 16 bits
  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end else if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic signed [32:0] dot_biased;
  logic               unused_dot;

  assign dot_biased         = 33'(dot) + 33'sd8191 + 33'(!dot[31]);
  assign line_position_next = saturate16(24'(dot_biased >>> 14));
  assign unused_dot         = ^dot_biased[13:0];

  // ==========================================================================
  // G and norm11(G)
  // ==========================================================================

  logic [2:0][31:0] offset;
  logic             gated_offset;

  lom_clock_gate u_gate_offset (
    .clk       (clk),
    .enable    (advance & (step[3] | step[5])),
    .scan_en   (scan_en),
    .gated_clk (gated_offset)
  );

  always_ff @(posedge gated_offset) begin
    for (int a = 0; a < 3; a++) begin
      offset[a] <= step[5] ? offset[a] - (32'(product_high[a]) <<< 8) - 32'(product_low[a])
                           : -(32'(signed'(point_sum[a])) <<< 14);
    end
  end

  lom_fit_norm11 #(
    .WIDTH (32)
  ) u_norm11 (
    .value  (offset),
    .result (scaled),
    .zero   (zero)
  );

endmodule
