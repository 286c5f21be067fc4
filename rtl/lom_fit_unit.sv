// ============================================================================
// lom_fit_unit.sv : unit vector through the reciprocal square root table
// ============================================================================

module lom_fit_unit #(
  parameter int WIDTH  = 13,
  parameter bit BYPASS = 0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [4:0]            step,
  input  logic [2:0][WIDTH-1:0] value,
  input  logic                  take_bypass,
  input  logic [2:0][15:0]      bypass,
  output logic                  zero,
  output logic [2:0][15:0]      unit_vector
);

  // ==========================================================================
  // a = norm11(x)
  // ==========================================================================

  logic [2:0][12:0]   scaled_next;
  logic               zero_next;
  logic signed [12:0] scaled [3];
  logic               gated_scaled;

  lom_fit_norm11 #(
    .WIDTH (WIDTH)
  ) u_norm11 (
    .value  (value),
    .result (scaled_next),
    .zero   (zero_next)
  );

  lom_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (advance & step[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_scaled)
  );

  always_ff @(posedge gated_scaled) begin
    for (int a = 0; a < 3; a++) begin
      scaled[a] <= scaled_next[a];
    end
    zero <= zero_next;
  end

  // ==========================================================================
  // Squares in step 1 and scaled products in step 3 share the multipliers
  // ==========================================================================

  logic signed [16:0] factor;
  logic signed [29:0] product_next [3];
  logic signed [29:0] product [3];
  logic               gated_product;
  logic [15:0]        table_value;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      factor          = step[3] ? signed'({1'b0, table_value}) : 17'(scaled[a]);
      product_next[a] = scaled[a] * factor;
    end
  end

  lom_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (advance & (step[1] | step[3])),
    .scan_en   (scan_en),
    .gated_clk (gated_product)
  );

  always_ff @(posedge gated_product) begin
    product <= product_next;
  end

  // ==========================================================================
  // e = sum of squares, table index and entry
  // ==========================================================================

  logic [23:0] energy;
  logic        unused_energy;
  logic        wide_next;
  logic [7:0]  index;
  logic [15:0] table_next;
  logic        wide;
  logic        gated_table;

  always_comb begin
    energy    = 24'(product[0][22:0]) + 24'(product[1][22:0]) + 24'(product[2][22:0]);
    wide_next = energy[23] | energy[22];
    index     = wide_next ? energy[23:16] : energy[21:14];
  end

  assign unused_energy = ^energy[13:0];

  lom_rsqrt_table u_table (
    .index (index),
    .value (table_next)
  );

  lom_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_table)
  );

  always_ff @(posedge gated_table) begin
    table_value <= table_next;
    wide        <= wide_next;
  end

  // ==========================================================================
  // Round: rnd(p, 12) equals rnd(2p, 13)
  // ==========================================================================

  logic [2:0][15:0] unit_next;
  logic             gated_unit;

  for (genvar a = 0; a < 3; a++) begin : g_round
    logic signed [29:0] doubled;

    assign doubled = wide ? product[a] : product[a] <<< 1;

    lom_round #(
      .IN_WIDTH  (30),
      .OUT_WIDTH (16),
      .SHIFT     (13)
    ) u_round (
      .value  (doubled),
      .result (unit_next[a])
    );
  end

  lom_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (advance & step[4]),
    .scan_en   (scan_en),
    .gated_clk (gated_unit)
  );

  if (BYPASS) begin : g_bypass
    always_ff @(posedge gated_unit) begin
      unit_vector <= take_bypass ? bypass : unit_next;
    end
  end else begin : g_direct
    logic unused_bypass;

    assign unused_bypass = take_bypass ^ ^bypass;

    always_ff @(posedge gated_unit) begin
      unit_vector <= unit_next;
    end
  end

endmodule
