// ============================================================================
// lom_fit_residual.sv : residual and Jacobian row
// ============================================================================

module lom_fit_residual (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [5:0]       step,
  input  logic [2:0][15:0] normal,
  input  logic [2:0][14:0] point_sum,
  input  logic [2:0][18:0] rotated,
  input  logic             used_next,
  output logic [5:0][15:0] jacobian,
  output logic [15:0]      residual,
  output logic             used
);

  // Steps: 0 takes s_a and nu_a, 1 forms nu_a s_a and takes h_b and nu_c,
  // 2 forms h_b nu_c and takes h_c and nu_b, 3 forms h_c nu_b, 4 the cross
  // product, and 5 rounds the row and the residual. (a, b, c) runs over the
  // cyclic orders. The multipliers read operand registers only.
  localparam int NEXT [3]  = '{1, 2, 0};
  localparam int AFTER [3] = '{2, 0, 1};

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic signed [18:0] left [3];
  logic        [15:0] right [3];
  logic [2:0][15:0]   normal_held;
  logic               gated_operand;
  logic               gated_normal;

  lom_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (advance & |step[2:0]),
    .scan_en   (scan_en),
    .gated_clk (gated_operand)
  );

  always_ff @(posedge gated_operand) begin
    for (int a = 0; a < 3; a++) begin
      if (step[0]) begin
        left[a]  <= 19'(signed'(point_sum[a]));
        right[a] <= normal[a];
      end else if (step[1]) begin
        left[a]  <= rotated[NEXT[a]];
        right[a] <= normal[AFTER[a]];
      end else begin
        left[a]  <= rotated[AFTER[a]];
        right[a] <= normal[NEXT[a]];
      end
    end
  end

  // nu is held from step 3, because the next feature's nu arrives in step 4
  lom_clock_gate u_gate_normal (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_normal)
  );

  always_ff @(posedge gated_normal) begin
    normal_held <= normal;
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Each 19 x 16 product is kept as two partial products, of the high and
  // the low byte of nu, which the next step adds.
  logic signed [26:0] product_high [3];
  logic signed [27:0] product_low [3];
  logic signed [34:0] product [3];
  logic               gated_product;

  lom_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (advance & |step[3:1]),
    .scan_en   (scan_en),
    .gated_clk (gated_product)
  );

  always_ff @(posedge gated_product) begin
    for (int a = 0; a < 3; a++) begin
      product_high[a] <= left[a] * signed'(right[a][15:8]);
      product_low[a]  <= left[a] * signed'({1'b0, right[a][7:0]});
    end
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      product[a] = (35'(product_high[a]) <<< 8) + 35'(product_low[a]);
    end
  end

  // ==========================================================================
  // Residual: -(nu . s) 13107, rounded by 2^26
  // ==========================================================================

  // 13107 is 3 * 17 * 257, so the scaling takes eight shifted terms.
  logic signed [30:0] dot;
  logic signed [46:0] scaled;
  logic               gated_dot;
  logic               gated_scaled;

  lom_clock_gate u_gate_dot (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_dot)
  );

  always_ff @(posedge gated_dot) begin
    dot <= (31'(product_high[0]) <<< 8) + (31'(product_high[1]) <<< 8) + (31'(product_high[2]) <<< 8)
         + 31'(product_low[0]) + 31'(product_low[1]) + 31'(product_low[2]);
  end

  lom_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_scaled)
  );

  always_ff @(posedge gated_scaled) begin
    scaled <= 47'(dot) * -47'sd13107;
  end

  // ==========================================================================
  // Row
  // ==========================================================================

  logic [15:0]      residual_next;
  logic [2:0][15:0] rotation_next;
  logic [2:0][34:0] cross_product;
  logic             gated_cross;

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

  logic signed [47:0] scaled_biased;
  logic               unused_scaled;

  assign scaled_biased = 48'(scaled) + 48'sd33554431 + 48'(!scaled[46]);
  assign residual_next = saturate16(24'(scaled_biased >>> 26));
  assign unused_scaled = ^scaled_biased[25:0];

  lom_clock_gate u_gate_cross (
    .clk       (clk),
    .enable    (advance & (step[3] | step[4])),
    .scan_en   (scan_en),
    .gated_clk (gated_cross)
  );

  // h_b nu_c is taken in step 3 and h_c nu_b taken off in step 4
  always_ff @(posedge gated_cross) begin
    for (int a = 0; a < 3; a++) begin
      cross_product[a] <= step[3] ? product[a] : cross_product[a] - product[a];
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_round
    logic signed [35:0] biased;
    logic               unused_bits;

    assign biased           = 36'(signed'(cross_product[a])) + 36'sd8191 + 36'(!cross_product[a][34]);
    assign rotation_next[a] = saturate16(24'(biased >>> 14));
    assign unused_bits      = ^biased[13:0];
  end

  logic gated_row;

  lom_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (advance & step[5]),
    .scan_en   (scan_en),
    .gated_clk (gated_row)
  );

  always_ff @(posedge gated_row) begin
    jacobian <= {normal_held, rotation_next};
    residual <= residual_next;
    used     <= used_next;
  end

endmodule
