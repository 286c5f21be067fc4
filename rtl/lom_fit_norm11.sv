// ============================================================================
// lom_fit_norm11.sv : scale a 3-vector to an eleven-bit maximum
// ============================================================================

module lom_fit_norm11 #(
  parameter int WIDTH = 25
) (
  input  logic [2:0][WIDTH-1:0] value,
  output logic [2:0][12:0]      result,
  output logic                  zero
);

  localparam int LENGTH_WIDTH = $clog2(WIDTH + 1);

  logic [2:0][WIDTH-1:0]   magnitude;
  logic [WIDTH-1:0]        combined;
  logic [LENGTH_WIDTH-1:0] length;

  // Magnitudes
  always_comb begin
    for (int a = 0; a < 3; a++) begin
      magnitude[a] = value[a][WIDTH-1] ? -value[a] : value[a];
    end
  end

  // Length of the largest magnitude
  assign combined = magnitude[0] | magnitude[1] | magnitude[2];
  assign zero     = ~|combined;

  always_comb begin
    length = '0;
    for (int k = 0; k < WIDTH; k++) begin
      if (combined[k]) begin
        length = LENGTH_WIDTH'(k + 1);
      end
    end
  end

  // Scale
  for (genvar a = 0; a < 3; a++) begin : g_scale
    lom_fit_scale #(
      .WIDTH        (WIDTH),
      .LENGTH_WIDTH (LENGTH_WIDTH)
    ) u_scale (
      .magnitude (magnitude[a]),
      .negative  (value[a][WIDTH-1]),
      .length    (length),
      .result    (result[a])
    );
  end

endmodule
