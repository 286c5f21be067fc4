// ============================================================================
// lom_fit_unit.sv : unit vector through the reciprocal square root table
// ============================================================================

module lom_fit_unit #(
  parameter bit BYPASS = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [5:0]       step,
  input  logic [2:0][12:0] scaled_in,
  input  logic             zero_in,
  input  logic             take_bypass,
  input  logic [2:0][15:0] bypass,
  output logic             zero,
  output logic [2:0][15:0] unit_vector
);

  // Steps: 0 takes a = norm11(x), 1 squares it, 2 adds the squares, 3 reads
  // the table, 4 scales a and 5 rounds.

  // ==========================================================================
  // a and the table entry
  // ==========================================================================

  logic signed [12:0] scaled [3];
  logic [15:0]        table_next;
  logic [15:0]        entry;
  logic               gated_scaled;
  logic               gated_entry;

  lom_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (advance & step[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_scaled)
  );

  always_ff @(posedge gated_scaled) begin
    for (int a = 0; a < 3; a++) begin
      scaled[a] <= scaled_in[a];
    end
    zero <= zero_in;
  end

  lom_clock_gate u_gate_entry (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_entry)
  );

  always_ff @(posedge gated_entry) begin
    entry <= table_next;
  end

  // ==========================================================================
  // Products: squares in step 1, scaled a in step 4
  // ==========================================================================

  logic signed [29:0] product_next [3];
  logic signed [29:0] product [3];
  logic               gated_product;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic signed [16:0] factor;
      factor          = step[4] ? signed'({1'b0, entry}) : 17'(scaled[a]);
      product_next[a] = scaled[a] * factor;
    end
  end

  lom_clock_gate u_gate_product (
    .clk       (clk),
    .enable    (advance & (step[1] | step[4])),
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
  logic        gated_energy;

  lom_clock_gate u_gate_energy (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_energy)
  );

  always_ff @(posedge gated_energy) begin
    energy <= 24'(product[0][22:0]) + 24'(product[1][22:0]) + 24'(product[2][22:0]);
  end

  logic       wide_next;
  logic [7:0] index;
  logic       wide;
  logic       unused_energy;
  logic       gated_wide;

  assign wide_next     = energy[23] | energy[22];
  assign index         = wide_next ? energy[23:16] : energy[21:14];
  assign unused_energy = ^energy[13:0];

  lom_rsqrt_table u_table (
    .index (index),
    .value (table_next)
  );

  lom_clock_gate u_gate_wide (
    .clk       (clk),
    .enable    (advance & step[3]),
    .scan_en   (scan_en),
    .gated_clk (gated_wide)
  );

  always_ff @(posedge gated_wide) begin
    wide <= wide_next;
  end

  // ==========================================================================
  // Round: rnd(p, 12) equals rnd(2p, 13)
  // ==========================================================================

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

  logic [2:0][15:0] unit_next;
  logic             gated_unit;

  for (genvar a = 0; a < 3; a++) begin : g_round
    logic signed [30:0] doubled;
    logic signed [31:0] biased;
    logic               unused_bits;

    assign doubled      = wide ? 31'(product[a]) : 31'(product[a]) <<< 1;
    assign biased       = 32'(doubled) + 32'sd4095 + 32'(!doubled[30]);
    assign unit_next[a] = saturate16(24'(biased >>> 13));
    assign unused_bits  = ^biased[12:0];
  end

  lom_clock_gate u_gate_unit (
    .clk       (clk),
    .enable    (advance & step[5]),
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
