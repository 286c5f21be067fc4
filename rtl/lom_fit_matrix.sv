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
  output logic [5:0][12:0]      matrix,
  output logic [2:0][12:0]      start
);

  // Steps: 0 forms M and the length of its trace T, 1 N and 2 the start
  // column, which norm11 scales in the step after, where start is valid.
  // Entries are in the order 00 11 22 01 02 12. M is positive semidefinite,
  // so every |M_ab| is at most T and N fits 13 bits.
  logic signed [27:0] a_entry [6];
  logic        [28:0] trace_next;
  logic        [29:0] total_next;
  logic        [5:0][27:0] magnitude_next;
  logic        [2:0] negative_next;

  logic        [5:0][27:0] magnitude;
  logic        [2:0] negative;

  logic [4:0] length_next;
  logic [4:0] total_length;
  logic       gated_matrix;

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

  // Length of T
  always_comb begin
    length_next = '0;
    for (int k = 0; k < 30; k++) begin
      if (total_next[k]) begin
        length_next = 5'(k + 1);
      end
    end
  end

  always_ff @(posedge gated_matrix) begin
    total_length <= length_next;
    magnitude    <= magnitude_next;
    negative     <= negative_next;
  end

  // ==========================================================================
  // N = M scaled by the length of T
  // ==========================================================================

  logic [5:0][12:0] scaled_next;
  logic [5:0][12:0] scaled;
  logic             gated_scaled;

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

  assign matrix = scaled;

  // ==========================================================================
  // Start vector
  // ==========================================================================

  // Column of the largest diagonal entry, the lowest index on ties
  logic [12:0]      diagonal [3];
  logic [1:0]       column;
  logic [2:0][12:0] column_next;
  logic [2:0][12:0] column_vector;
  logic             gated_column;
  logic             unused_zero;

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
      2'd0:    column_next = {scaled[4], scaled[3], scaled[0]};
      2'd1:    column_next = {scaled[5], scaled[1], scaled[3]};
      default: column_next = {scaled[2], scaled[5], scaled[4]};
    endcase
  end

  lom_clock_gate u_gate_column (
    .clk       (clk),
    .enable    (advance & step[2]),
    .scan_en   (scan_en),
    .gated_clk (gated_column)
  );

  always_ff @(posedge gated_column) begin
    column_vector <= column_next;
  end

  lom_fit_norm11 #(
    .WIDTH (13)
  ) u_start (
    .value  (column_vector),
    .result (start),
    .zero   (unused_zero)
  );

endmodule
