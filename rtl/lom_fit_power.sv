// ============================================================================
// lom_fit_power.sv : one power iteration, v = norm11(N v)
// ============================================================================

module lom_fit_power #(
  parameter bit PASS_ON = 1
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,
  input  logic [5:0]         step,
  input  logic [5:0][12:0]   matrix_in,
  input  logic [2:0][12:0]   vector_in,
  output logic [5:0][12:0]   matrix_out,
  output logic [2:0][12:0]   vector_out,
  output logic               zero
);

  // Steps: 0 takes N, 1 takes v, 2 to 4 multiply, 5 registers the length,
  // and vector_out is valid in the step after, as the next iteration's v.
  // Matrix entries are in the order 00 11 22 01 02 12.
  //
  // Row a holds N_a(a+j) in place j and v holds v_j. Both turn by one place
  // after each product, so multiplier a always reads place 0 of its row and
  // place a of v, and no operand passes a multiplexer.
  logic take_matrix;
  logic take_vector;
  logic multiply;
  logic last;
  logic length_step;

  assign take_matrix = step[0];
  assign take_vector = step[1];
  assign multiply    = |step[4:2];
  assign last        = step[4];
  assign length_step = step[5];

  // The first product step, as one local register for each sum: step 1
  // taken in every advancing cycle. It keeps the wide select of the sums
  // off the step chain's fan-out.
  logic [2:0] first;
  logic       gated_first;

  lom_clock_gate u_gate_first (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (gated_first)
  );

  always_ff @(posedge gated_first) begin
    first <= {3{step[1]}};
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [2:0][2:0][12:0] rows_in;
  logic [2:0][2:0][12:0] rows;
  logic [2:0][2:0][12:0] rows_turned;
  logic [2:0][12:0]      vector;
  logic                  gated_rows;
  logic                  gated_vector;

  assign rows_in[0] = {matrix_in[4], matrix_in[3], matrix_in[0]};
  assign rows_in[1] = {matrix_in[3], matrix_in[5], matrix_in[1]};
  assign rows_in[2] = {matrix_in[5], matrix_in[4], matrix_in[2]};

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      rows_turned[a] = {rows[a][0], rows[a][2], rows[a][1]};
    end
  end

  lom_clock_gate u_gate_rows (
    .clk       (clk),
    .enable    (advance & (take_matrix | multiply)),
    .scan_en   (scan_en),
    .gated_clk (gated_rows)
  );

  always_ff @(posedge gated_rows) begin
    rows <= take_matrix ? rows_in : rows_turned;
  end

  lom_clock_gate u_gate_vector (
    .clk       (clk),
    .enable    (advance & (take_vector | multiply)),
    .scan_en   (scan_en),
    .gated_clk (gated_vector)
  );

  always_ff @(posedge gated_vector) begin
    vector <= take_vector ? vector_in : {vector[0], vector[2], vector[1]};
  end

  // ==========================================================================
  // Products and sums, |w_a| below 3 * 2^22
  // ==========================================================================

  logic signed [24:0] product [3];
  logic signed [24:0] sum [3];
  logic               gated_sum;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      product[a] = signed'(rows[a][0]) * signed'(vector[a]);
    end
  end

  lom_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (advance & multiply),
    .scan_en   (scan_en),
    .gated_clk (gated_sum)
  );

  always_ff @(posedge gated_sum) begin
    for (int a = 0; a < 3; a++) begin
      sum[a] <= first[a] ? product[a] : sum[a] + product[a];
    end
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // The last iteration's v goes to unit(), whose own norm11 is folded in
  lom_fit_norm11 #(
    .WIDTH (25),
    .TWICE (!PASS_ON)
  ) u_norm11 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance & length_step),
    .value   ({sum[2], sum[1], sum[0]}),
    .result  (vector_out),
    .zero    (zero)
  );

  // ==========================================================================
  // N to the next iteration
  // ==========================================================================

  // The next feature can take the rows in this iteration's last product
  // step, so N leaves through a register of its own, from the rows as they
  // are after the third turn.
  if (PASS_ON) begin : g_pass
    logic gated_pass;

    lom_clock_gate u_gate_pass (
      .clk       (clk),
      .enable    (advance & last),
      .scan_en   (scan_en),
      .gated_clk (gated_pass)
    );

    always_ff @(posedge gated_pass) begin
      matrix_out <= {rows_turned[1][1], rows_turned[0][2], rows_turned[0][1],
                     rows_turned[2][0], rows_turned[1][0], rows_turned[0][0]};
    end
  end else begin : g_last
    logic unused_last;

    assign unused_last = last;
    assign matrix_out  = '0;
  end

endmodule
