// ============================================================================
// lom_fit_matrix.sv : fit matrix, its scaling and the start vector
// ============================================================================

module lom_fit_matrix (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic [2:0]            step,
  input  logic                  edge_feature,
  input  logic [5:0][27:0]      covariance,
  output logic [2:0][12:0]      off_diagonal,
  output logic [2:0][13:0]      reduced_diagonal,
  output logic [2:0][12:0]      start
);

  // Entries in the order 00 11 22 01 02 12. M is positive semidefinite, so
  // every |M_ab| is at most T and the scaled N fits 13 bits.
  logic signed [27:0] a_entry [6];
  logic        [28:0] trace_next;
  logic        [29:0] total_next;
  logic        [5:0][27:0] magnitude_next;
  logic        [2:0] negative_next;

  logic        [29:0] total;
  logic        [5:0][27:0] magnitude;
  logic        [2:0] negative;

  logic gated_matrix;

  // ==========================================================================
  // M and its trace T
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      a_entry[e] = covariance[e];
    end
  end

  always_comb begin
    trace_next = 29'(a_entry[0][26:0]) + 29'(a_entry[1][26:0]) + 29'(a_entry[2][26:0]);
    total_next = edge_feature ? 30'(trace_next) : {trace_next, 1'b0};
    magnitude_next[0] = edge_feature ? 28'(a_entry[0][26:0])
                                     : 28'(a_entry[1][26:0]) + 28'(a_entry[2][26:0]);
    magnitude_next[1] = edge_feature ? 28'(a_entry[1][26:0])
                                     : 28'(a_entry[0][26:0]) + 28'(a_entry[2][26:0]);
    magnitude_next[2] = edge_feature ? 28'(a_entry[2][26:0])
                                     : 28'(a_entry[0][26:0]) + 28'(a_entry[1][26:0]);
    for (int e = 3; e < 6; e++) begin
      magnitude_next[e]    = a_entry[e][27] ? 28'(-a_entry[e]) : 28'(a_entry[e]);
      negative_next[e-3]   = a_entry[e][27] ^ ~edge_feature;
    end
  end

  lom_clock_gate u_gate_matrix (
    .clk       (clk),
    .enable    (advance & step[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_matrix)
  );

  always_ff @(posedge gated_matrix) begin
    total     <= total_next;
    magnitude <= magnitude_next;
    negative  <= negative_next;
  end

  // ==========================================================================
  // N = M scaled by the length of T
  // ==========================================================================

  logic [4:0]       total_length;
  logic [5:0][12:0] scaled_next;
  logic [5:0][12:0] scaled;
  logic             gated_scaled;

  always_comb begin
    total_length = '0;
    for (int k = 0; k < 30; k++) begin
      if (total[k]) begin
        total_length = 5'(k + 1);
      end
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_scale
    lom_fit_scale #(
      .WIDTH        (30),
      .LENGTH_WIDTH (5)
    ) u_scale (
      .magnitude ({2'b00, magnitude[e]}),
      .negative  (e >= 3 && negative[e % 3]),
      .length    (total_length),
      .result    (scaled_next[e])
    );
  end

  lom_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (advance & step[1]),
    .scan_en   (scan_en),
    .gated_clk (gated_scaled)
  );

  always_ff @(posedge gated_scaled) begin
    scaled <= scaled_next;
  end

  assign off_diagonal = scaled[5:3];

  // ==========================================================================
  // Start vector and reduced diagonal
  // ==========================================================================

  // Column of the largest diagonal entry, the lowest index on ties
  logic [12:0]      diagonal [3];
  logic [1:0]       column;
  logic [2:0][12:0] column_vector;
  logic [2:0][12:0] start_next;
  logic [2:0][13:0] reduced_next;
  logic             unused_zero;
  logic             gated_start;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      diagonal[a] = scaled[a];
    end
    if (diagonal[0] >= diagonal[1] && diagonal[0] >= diagonal[2]) begin
      column = 2'd0;
    end else if (diagonal[1] >= diagonal[2]) begin
      column = 2'd1;
    end else begin
      column = 2'd2;
    end
    case (column)
      2'd0:    column_vector = {scaled[4], scaled[3], scaled[0]};
      2'd1:    column_vector = {scaled[5], scaled[1], scaled[3]};
      default: column_vector = {scaled[2], scaled[5], scaled[4]};
    endcase
  end

  lom_fit_norm11 #(
    .WIDTH (13)
  ) u_start (
    .value  (column_vector),
    .result (start_next),
    .zero   (unused_zero)
  );

  // D_a = N_aa - N_ab - N_ac lets N v take six products
  always_comb begin
    reduced_next[0] = 14'(signed'(scaled[0])) - 14'(signed'(scaled[3])) - 14'(signed'(scaled[4]));
    reduced_next[1] = 14'(signed'(scaled[1])) - 14'(signed'(scaled[3])) - 14'(signed'(scaled[5]));
    reduced_next[2] = 14'(signed'(scaled[2])) - 14'(signed'(scaled[4])) - 14'(signed'(scaled[5]));
  end

  lom_clock_gate u_gate_start (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_start)
  );

  always_ff @(posedge gated_start) begin
    start            <= start_next;
    reduced_diagonal <= reduced_next;
  end

endmodule
