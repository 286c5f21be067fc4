// ============================================================================
// lom_fit_power.sv : one power iteration, v = norm11(N v)
// ============================================================================

module lom_fit_power #(
  parameter bit PASS_ON    = 1,
  parameter bit COMPLEMENT = 0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [3:0]         step,
  input  logic [5:0][12:0]   matrix_in,
  input  logic [2:0][12:0]   vector_in,
  output logic [5:0][12:0]   matrix_out,
  output logic [2:0][12:0]   vector_out,
  output logic               zero
);

  // Steps: 0 takes N and v, 1 to 3 form one row of N v each, and vector_out
  // is valid in the step after, as the next iteration's v. Matrix entries
  // are in the order 00 11 22 01 02 12.
  //
  // N is stored as the complement of matrix_in and passed on as stored, so
  // that the copy from one iteration to the next takes no inverter with the
  // library's inverted-output flip-flops. COMPLEMENT tells that matrix_in
  // itself is the complement of N.

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [5:0][12:0] stored;
  logic [5:0][12:0] matrix;
  logic [2:0][12:0] vector;
  logic             gated_take;

  lom_clock_gate u_gate_take (
    .clk       (clk),
    .enable    (advance & step[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_take)
  );

  always_ff @(posedge gated_take) begin
    stored <= ~matrix_in;
    vector <= vector_in;
  end

  assign matrix = COMPLEMENT ? stored : ~stored;

  // Row a of N in step 1 + a
  logic [2:0][12:0] row;

  always_comb begin
    case (1'b1)
      step[2]: row = {matrix[5], matrix[1], matrix[3]};
      step[3]: row = {matrix[2], matrix[5], matrix[4]};
      default: row = {matrix[4], matrix[3], matrix[0]};
    endcase
  end

  // ==========================================================================
  // Row sums, |w_a| below 3 * 2^22
  // ==========================================================================

  logic signed [24:0] row_sum;
  logic signed [24:0] sum [3];

  assign row_sum = 25'(signed'(row[0]) * signed'(vector[0]))
                 + 25'(signed'(row[1]) * signed'(vector[1]))
                 + 25'(signed'(row[2]) * signed'(vector[2]));

  for (genvar a = 0; a < 3; a++) begin : g_sum
    logic               gated;
    logic signed [24:0] held;

    lom_clock_gate u_gate (
      .clk       (clk),
      .enable    (advance & step[1+a]),
      .scan_en   (scan_en),
      .gated_clk (gated)
    );

    always_ff @(posedge gated) begin
      held <= row_sum;
    end

    assign sum[a] = held;
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // The last iteration's v goes to unit(), whose own norm11 is folded in
  lom_fit_norm11 #(
    .WIDTH (25),
    .TWICE (!PASS_ON)
  ) u_norm11 (
    .value  ({sum[2], sum[1], sum[0]}),
    .result (vector_out),
    .zero   (zero)
  );

  // ==========================================================================
  // N to the next iteration
  // ==========================================================================

  // The next iteration takes N in the step after the last row, the latest
  // step in which the next feature has not yet replaced it.
  if (PASS_ON) begin : g_pass
    assign matrix_out = stored;
  end else begin : g_last
    assign matrix_out = '0;
  end

endmodule
