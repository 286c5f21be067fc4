// ============================================================================
// lom_fit_power.sv : power iteration stage
// ============================================================================

module lom_fit_power #(
  parameter int ISSUE     = 4,
  parameter bit PASS_ON   = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [ISSUE-1:0] step,
  input  logic [2:0][12:0] off_diagonal_in,
  input  logic [2:0][13:0] reduced_diagonal_in,
  input  logic [2:0][12:0] vector_in,
  output logic [2:0][12:0] off_diagonal_out,
  output logic [2:0][13:0] reduced_diagonal_out,
  output logic [2:0][12:0] vector_out
);

  // Each iteration takes four phases: three of products, one of scaling.
  // With N symmetric, w_a = D_a v_a plus the two pair products
  // N_ab (v_a + v_b) that hold index a, where D_a = N_aa - N_ab - N_ac.
  // Phase a forms D_a v_a and the pair product without index a, so every
  // w adds exactly one product in each phase.
  localparam int ITERATIONS = ISSUE / 4;

  logic [2:0] phase;
  logic                  scale_phase;
  logic                  last_scale_phase;

  always_comb begin
    phase = '0;
    for (int j = 0; j < ISSUE; j++) begin
      if (j % 4 < 3) begin
        phase[j % 4] = phase[j % 4] | step[j];
      end
    end
    scale_phase = 1'b0;
    for (int j = 3; j < ISSUE; j += 4) begin
      scale_phase = scale_phase | step[j];
    end
    last_scale_phase = step[ISSUE-1];
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic signed [12:0] vector [3];
  logic signed [12:0] work [3];
  logic signed [13:0] reduced [3];
  logic signed [12:0] off [3];
  logic signed [13:0] single_factor;
  logic signed [12:0] single_vector;
  logic signed [12:0] pair_factor;
  logic signed [13:0] pair_sum;
  logic               from_input;

  always_comb begin
    from_input = ITERATIONS == 1 || |step[2:0];
    for (int a = 0; a < 3; a++) begin
      vector[a]  = from_input ? signed'(vector_in[a]) : work[a];
      reduced[a] = reduced_diagonal_in[a];
      off[a]     = off_diagonal_in[a];
    end
  end

  // Off-diagonal order 01 02 12: phase a takes the pair without index a
  always_comb begin
    single_factor = ({14{phase[0]}} & reduced[0])
                  | ({14{phase[1]}} & reduced[1])
                  | ({14{phase[2]}} & reduced[2]);
    single_vector = ({13{phase[0]}} & vector[0])
                  | ({13{phase[1]}} & vector[1])
                  | ({13{phase[2]}} & vector[2]);
    pair_factor   = ({13{phase[0]}} & off[2])
                  | ({13{phase[1]}} & off[1])
                  | ({13{phase[2]}} & off[0]);
    pair_sum      = phase[0] ? 14'(vector[1]) + 14'(vector[2])
                  : phase[1] ? 14'(vector[0]) + 14'(vector[2])
                  :            14'(vector[0]) + 14'(vector[1]);
  end

  // ==========================================================================
  // Products and sums, modulo 2^25: every |w_a| is below 3 * 2^22
  // ==========================================================================

  logic signed [24:0] single_product;
  logic signed [24:0] pair_product;
  logic signed [24:0] sum [3];
  logic               gated_sum;

  assign single_product = single_factor * single_vector;
  assign pair_product   = pair_factor * pair_sum;

  lom_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (advance & |phase),
    .scan_en   (scan_en),
    .gated_clk (gated_sum)
  );

  always_ff @(posedge gated_sum) begin
    for (int a = 0; a < 3; a++) begin
      sum[a] <= (phase[0] ? 25'sd0 : sum[a])
              + (phase[a] ? single_product : pair_product);
    end
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  logic [2:0][12:0] scaled;
  logic             unused_zero;

  lom_fit_norm11 #(
    .WIDTH (25)
  ) u_norm11 (
    .value  ({sum[2], sum[1], sum[0]}),
    .result (scaled),
    .zero   (unused_zero)
  );

  logic gated_out;

  lom_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (advance & last_scale_phase),
    .scan_en   (scan_en),
    .gated_clk (gated_out)
  );

  always_ff @(posedge gated_out) begin
    vector_out <= scaled;
  end

  if (ITERATIONS > 1) begin : g_work
    logic gated_work;

    lom_clock_gate u_gate_work (
      .clk       (clk),
      .enable    (advance & scale_phase & ~last_scale_phase),
      .scan_en   (scan_en),
      .gated_clk (gated_work)
    );

    always_ff @(posedge gated_work) begin
      for (int a = 0; a < 3; a++) begin
        work[a] <= scaled[a];
      end
    end
  end else begin : g_no_work
    always_comb begin
      for (int a = 0; a < 3; a++) begin
        work[a] = '0;
      end
    end
  end

  // ==========================================================================
  // Matrix to the next stage, taken in the last product phase
  // ==========================================================================

  if (PASS_ON) begin : g_pass
    logic gated_pass;

    lom_clock_gate u_gate_pass (
      .clk       (clk),
      .enable    (advance & step[ISSUE-2]),
      .scan_en   (scan_en),
      .gated_clk (gated_pass)
    );

    always_ff @(posedge gated_pass) begin
      off_diagonal_out     <= off_diagonal_in;
      reduced_diagonal_out <= reduced_diagonal_in;
    end
  end else begin : g_last
    assign off_diagonal_out     = '0;
    assign reduced_diagonal_out = '0;
  end

endmodule
