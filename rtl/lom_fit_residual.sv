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
  // product and the residual, 5 the row. (a, b, c) runs over the cyclic
  // orders. The multipliers read operand registers only.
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
  logic signed [34:0] first_product [3];
  logic               gated_product;
  logic               gated_first;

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

  lom_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_first)
  );

  always_ff @(posedge gated_first) begin
    first_product <= product;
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
  logic [15:0]      residual_q;
  logic [2:0][34:0] cross_product;
  logic             gated_cross;

  lom_round #(
    .IN_WIDTH  (47),
    .OUT_WIDTH (16),
    .SHIFT     (26)
  ) u_round_residual (
    .value  (scaled),
    .result (residual_next)
  );

  lom_clock_gate u_gate_cross (
    .clk       (clk),
    .enable    (advance & step[4]),
    .scan_en   (scan_en),
    .gated_clk (gated_cross)
  );

  always_ff @(posedge gated_cross) begin
    for (int a = 0; a < 3; a++) begin
      cross_product[a] <= first_product[a] - (35'(product_high[a]) <<< 8) - 35'(product_low[a]);
    end
    residual_q <= residual_next;
  end

  for (genvar a = 0; a < 3; a++) begin : g_round
    lom_round #(
      .IN_WIDTH  (35),
      .OUT_WIDTH (16),
      .SHIFT     (14)
    ) u_round (
      .value  (cross_product[a]),
      .result (rotation_next[a])
    );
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
    residual <= residual_q;
    used     <= used_next;
  end

endmodule
