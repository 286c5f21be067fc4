// ============================================================================
// lom_fit_scale.sv : variable-shift scaling to eleven bits
// ============================================================================

module lom_fit_scale #(
  parameter int WIDTH        = 24,
  parameter int LENGTH_WIDTH = 5
) (
  input  logic [WIDTH-1:0]        magnitude,
  input  logic                    negative,
  input  logic [LENGTH_WIDTH-1:0] length,
  output logic [12:0]             result
);

  logic [11:0] aligned;
  logic [12:0] rounded;

  // The top twelve bits below the reference length, then one rounding bit.
  // A magnitude below 2^length never loses a leading one here.
  assign aligned = 12'({magnitude, 12'd0} >> length);
  assign rounded = 13'(({1'b0, aligned} + 13'd1) >> 1);

  assign result = negative ? -rounded : rounded;

endmodule
