// ============================================================================
// lom_fit_residual.sv : residual and Jacobian row
// ============================================================================

module lom_fit_residual (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [4:0]       step,
  input  logic [2:0][15:0] normal,
  input  logic [2:0][14:0] point_sum,
  input  logic [2:0][18:0] rotated,
  input  logic             used_next,
  output logic [5:0][15:0] jacobian,
  output logic [15:0]      residual,
  output logic             used
);

  // Steps: 0 forms nu_a s_a, 1 h_b nu_c and the dot product, 2 h_c nu_b and
  // the scaled residual, 3 the cross product, and 4 rounds the row. (a, b,
  // c) runs over the cyclic orders. The multipliers read s, h and nu from
  // the registers that deliver them, which hold them through step 3.
  localparam int NEXT [3]  = '{1, 2, 0};
  localparam int AFTER [3] = '{2, 0, 1};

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

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [18:0] left [3];
  logic        [15:0] right [3];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      case (1'b1)
        step[1]: begin
          left[a]  = rotated[NEXT[a]];
          right[a] = normal[AFTER[a]];
        end
        step[2]: begin
          left[a]  = rotated[AFTER[a]];
          right[a] = normal[NEXT[a]];
        end
        default: begin
          left[a]  = 19'(signed'(point_sum[a]));
          right[a] = normal[a];
        end
      endcase
    end
  end

  // Each 19 x 16 product is kept as two partial products, of the high and
  // the low byte of nu, which the next step adds.
  logic signed [26:0] product_high [3];
  logic signed [27:0] product_low [3];
  logic signed [34:0] product [3];
  logic               gated_product;

  lom_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (advance & |step[2:0]),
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

  // The product's sign is known from the dot product, so the rounding bias
  // is added in the same step and only the rounded bits are kept.
  logic signed [30:0] dot;
  logic signed [47:0] scaled_next;
  logic signed [21:0] scaled;
  logic               unused_scaled;
  logic               gated_dot;
  logic               gated_scaled;

  lom_clock_gate u_gate_dot (
    .clk       (clk),
    .enable    (advance & step[1]),
    .scan_en   (scan_en),
    .gated_clk (gated_dot)
  );

  always_ff @(posedge gated_dot) begin
    dot <= (31'(product_high[0]) <<< 8) + (31'(product_high[1]) <<< 8) + (31'(product_high[2]) <<< 8)
         + 31'(product_low[0]) + 31'(product_low[1]) + 31'(product_low[2]);
  end

  assign scaled_next   = 48'(dot) * -48'sd13107 + 48'sd33554431 + 48'(dot <= 31'sd0);
  assign unused_scaled = ^scaled_next[25:0];

  lom_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_scaled)
  );

  always_ff @(posedge gated_scaled) begin
    scaled <= 22'(scaled_next >>> 26);
  end

  // ==========================================================================
  // Cross product h x nu
  // ==========================================================================

  logic [2:0][34:0] cross_product;
  logic [2:0][15:0] normal_held;
  logic             gated_cross;
  logic             gated_normal;

  lom_clock_gate u_gate_cross (
    .clk       (clk),
    .enable    (advance & (step[2] | step[3])),
    .scan_en   (scan_en),
    .gated_clk (gated_cross)
  );

  // h_b nu_c is taken in step 2 and h_c nu_b taken off in step 3
  always_ff @(posedge gated_cross) begin
    for (int a = 0; a < 3; a++) begin
      cross_product[a] <= step[2] ? product[a] : cross_product[a] - product[a];
    end
  end

  // nu is held from step 3, because the next feature's nu arrives in step 4.
  // It is held as its complement, which the row takes back, so that neither
  // copy needs an inverter.
  lom_clock_gate u_gate_normal (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_normal)
  );

  always_ff @(posedge gated_normal) begin
    normal_held <= ~normal;
  end

  // ==========================================================================
  // Row
  // ==========================================================================

  logic [2:0][15:0] rotation_next;
  logic             gated_row;

  for (genvar a = 0; a < 3; a++) begin : g_round
    logic signed [35:0] biased;
    logic               unused_bits;

    assign biased           = 36'(signed'(cross_product[a])) + 36'sd8191 + 36'(!cross_product[a][34]);
    assign rotation_next[a] = saturate16(24'(biased >>> 14));
    assign unused_bits      = ^biased[13:0];
  end

  lom_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (advance & step[4]),
    .scan_en   (scan_en),
    .gated_clk (gated_row)
  );

  always_ff @(posedge gated_row) begin
    jacobian <= {~normal_held, rotation_next};
    residual <= saturate16(24'(scaled));
    used     <= used_next;
  end

endmodule
