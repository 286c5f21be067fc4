// ============================================================================
// lom_fit_norm11.sv : scale a 3-vector to an eleven-bit maximum
// ============================================================================

module lom_fit_norm11 #(
  parameter int WIDTH = 25,
  parameter bit TWICE = 0
) (
  input  logic [2:0][WIDTH-1:0] value,
  output logic [2:0][12:0]      result,
  output logic                  zero
);

  // TWICE gives norm11(norm11(value)), which differs only where a component
  // rounds up to 2^11: the second pass then rounds every component by one
  // more bit.
  localparam int LENGTH_WIDTH = $clog2(WIDTH + 1);

  // ==========================================================================
  // Length of the largest magnitude
  // ==========================================================================

  logic [2:0][WIDTH-1:0]   magnitude;
  logic [WIDTH-1:0]        combined;
  logic [LENGTH_WIDTH-1:0] length;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      magnitude[a] = value[a][WIDTH-1] ? -value[a] : value[a];
    end
  end

  assign combined = magnitude[0] | magnitude[1] | magnitude[2];

  always_comb begin
    length = '0;
    for (int k = 0; k < WIDTH; k++) begin
      if (combined[k]) begin
        length = LENGTH_WIDTH'(k + 1);
      end
    end
  end

  assign zero = length == '0;

  // ==========================================================================
  // Scale
  // ==========================================================================

  // rnd(w, s) with ties away from zero is ((w - [w < 0]) >>> (s - 1) + 1)
  // >>> 1, so the signed value is shifted as it is. For w < 0, w - 1 is the
  // complement of the magnitude that the length is found from. With
  // s = length - 11, the window below is (w - [w < 0]) 2^12 shifted right
  // by length. It fits 13 bits, and so does the result.
  logic                    shift_right;
  logic signed [12:0]      window [3];
  logic signed [12:0]      rounded [3];
  logic signed [12:0]      halved [3];
  logic [2:0]              full;
  logic                    halve;

  assign shift_right = length > LENGTH_WIDTH'(11);

  for (genvar a = 0; a < 3; a++) begin : g_scale
    logic signed [WIDTH-1:0]    biased;
    logic signed [WIDTH+11:0]   extended;
    logic signed [WIDTH+11:0]   shifted;
    logic signed [13:0]         incremented;
    logic signed [13:0]         halved_sum;
    logic                       unused_bits;

    assign biased      = value[a][WIDTH-1] & shift_right ? ~magnitude[a] : value[a];
    assign extended    = {biased, 12'd0};
    assign shifted     = extended >>> length;
    assign window[a]   = shifted[12:0];
    assign incremented = 14'(window[a]) + 14'sd1;
    assign rounded[a]  = incremented[13:1];
    assign unused_bits = ^{shifted[WIDTH+11:13], incremented[0]};

    // A second norm11 rounds r once more: (t + 3) >> 2 for r >= 0 and
    // (t + 1) >>> 2 below, where t is the window
    assign full[a]     = window[a] == 13'sd4095 || window[a] == -13'sd4096;
    assign halved_sum  = 14'(window[a]) + (window[a][12] ? 14'sd1 : 14'sd3);
    assign halved[a]   = 13'(halved_sum >>> 2);
  end

  assign halve = TWICE && |full;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      result[a] = halve ? halved[a] : rounded[a];
    end
  end

endmodule
