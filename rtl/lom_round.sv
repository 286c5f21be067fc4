// ============================================================================
// lom_round.sv : round to nearest, ties away from zero, then saturate
// ============================================================================

module lom_round #(
  parameter int IN_WIDTH  = 32,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT     = 14
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int WIDE = (IN_WIDTH > OUT_WIDTH ? IN_WIDTH : OUT_WIDTH) + 1;

  logic signed [WIDE-1:0] signed_result;

  // Round the magnitude so that ties move away from zero
  generate
    if (SHIFT == 0) begin : g_no_shift
      assign signed_result = WIDE'(value);
    end else begin : g_shift
      logic signed [WIDE-1:0] magnitude;
      logic signed [WIDE-1:0] rounded;

      assign magnitude     = value[IN_WIDTH-1] ? -WIDE'(value) : WIDE'(value);
      assign rounded       = (magnitude + (WIDE'(1) <<< (SHIFT - 1))) >>> SHIFT;
      assign signed_result = value[IN_WIDTH-1] ? -rounded : rounded;
    end
  endgenerate

  // Saturate
  localparam logic signed [WIDE-1:0] HIGH = (WIDE'(1) <<< (OUT_WIDTH - 1)) - 1;
  localparam logic signed [WIDE-1:0] LOW  = -(WIDE'(1) <<< (OUT_WIDTH - 1));

  always_comb begin
    if (signed_result > HIGH) begin
      result = HIGH[OUT_WIDTH-1:0];
    end else if (signed_result < LOW) begin
      result = LOW[OUT_WIDTH-1:0];
    end else begin
      result = signed_result[OUT_WIDTH-1:0];
    end
  end

endmodule
