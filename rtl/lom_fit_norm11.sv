// ============================================================================
// lom_fit_norm11.sv : scale a 3-vector to an eleven-bit maximum
// ============================================================================

module lom_fit_norm11 #(
  parameter int WIDTH = 25,
  parameter bit TWICE = 0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [2:0][WIDTH-1:0] value,
  output logic [2:0][12:0]      result,
  output logic                  zero
);

  // The length is registered with the magnitudes, so the shift and the
  // rounding take the next cycle. result follows the registers. TWICE gives
  // norm11(norm11(value)), which differs only where a component rounds up
  // to 2^11: the second pass then rounds every component by one more bit.
  localparam int LENGTH_WIDTH = $clog2(WIDTH + 1);

  logic [2:0][WIDTH-1:0]   magnitude_next;
  logic [WIDTH-1:0]        combined;
  logic [LENGTH_WIDTH-1:0] length_next;

  // ==========================================================================
  // Magnitudes and length
  // ==========================================================================

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      magnitude_next[a] = value[a][WIDTH-1] ? -value[a] : value[a];
    end
  end

  assign combined = magnitude_next[0] | magnitude_next[1] | magnitude_next[2];

  always_comb begin
    length_next = '0;
    for (int k = 0; k < WIDTH; k++) begin
      if (combined[k]) begin
        length_next = LENGTH_WIDTH'(k + 1);
      end
    end
  end

  logic [2:0][WIDTH-1:0]   magnitude;
  logic [2:0]              negative;
  logic [LENGTH_WIDTH-1:0] length;
  logic                    gated;

  lom_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated)
  );

  always_ff @(posedge gated) begin
    magnitude <= magnitude_next;
    negative  <= {value[2][WIDTH-1], value[1][WIDTH-1], value[0][WIDTH-1]};
    length    <= length_next;
  end

  assign zero = length == '0;

  // ==========================================================================
  // Scale
  // ==========================================================================

  logic [2:0] full;
  logic       halve;

  assign halve = TWICE && |full;

  for (genvar a = 0; a < 3; a++) begin : g_scale
    lom_fit_scale #(
      .WIDTH        (WIDTH),
      .LENGTH_WIDTH (LENGTH_WIDTH)
    ) u_scale (
      .magnitude (magnitude[a]),
      .negative  (negative[a]),
      .length    (length),
      .halve     (halve),
      .full      (full[a]),
      .result    (result[a])
    );
  end

endmodule
