// ============================================================================
// lom_fit.sv : line and plane fit of one feature per issue interval
// ============================================================================

module lom_fit #(
  parameter int LANES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [lom_pkg::STALL_COPIES-1:0]     match_stall_src,
  input  logic [lom_pkg::STALL_COPIES-1:0]     outbuf_stall_src,
  input  logic                                 clear,
  input  logic [23:0]                          cfg_max_dist2,
  input  logic                                 fit_valid,
  input  logic                                 fit_type,
  input  logic [2:0][15:0]                     fit_q,
  input  logic [2:0][18:0]                     fit_h,
  input  logic                                 fit_enough,
  input  logic [4:0][2:0][15:0]                fit_points,
  input  logic [22:0]                          fit_far_distance,
  output logic                                 row_valid,
  output logic                                 row_used,
  output logic [5:0][15:0]                     row_j,
  output logic [15:0]                          row_r,
  output logic                                 busy
);

  // ==========================================================================
  // Schedule, in non-stall cycles after fit_valid
  // ==========================================================================

  localparam int ISSUE      = 32 / LANES;
  localparam int ITERATIONS = lom_pkg::POWER_ITERATIONS;
  localparam int MATRIX     = 7;
  localparam int POWER      = MATRIX + 3;
  localparam int UNIT       = POWER + 4 * ITERATIONS;
  localparam int EDGE       = UNIT + 5;
  localparam int EDGE_UNIT  = EDGE + 6;
  localparam int RESIDUAL   = EDGE_UNIT + 6;
  localparam int LAST       = RESIDUAL + 5;

  // A hop line from FIRST to LAST steps: hops one issue interval apart
  function automatic int hop_count(input int first, input int last);
    return 1 + (last - first + ISSUE - 1) / ISSUE;
  endfunction

  function automatic int hop_step(input int first, input int last, input int k);
    return k == hop_count(first, last) - 1 ? last : first + k * ISSUE;
  endfunction

  // The last hop of a line from FIRST that is read in the steps from
  // READ_FIRST to READ_LAST: a hop of the plain chain where one fits
  function automatic int read_hop(input int first, input int read_first, input int read_last);
    for (int k = 0; first + k * ISSUE < read_first; k++) begin
      if (first + k * ISSUE >= read_last - ISSUE) begin
        return first + k * ISSUE;
      end
    end
    return read_first - 1;
  endfunction

  function automatic int tap_at(input int first, input int last, input int at);
    int found;
    found = 0;
    for (int k = 0; k < hop_count(first, last); k++) begin
      if (hop_step(first, last, k) < at) begin
        found = k;
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Stall and step chain
  // ==========================================================================

  logic             stall;
  logic             advance;
  logic             unused_stall_copies;
  logic [LAST:0]    stage;
  logic             gated_stage;

  assign stall               = match_stall_src[lom_pkg::REGION_EAST]
                             | outbuf_stall_src[lom_pkg::REGION_EAST];
  assign advance             = ~stall;
  assign unused_stall_copies = ^{match_stall_src, outbuf_stall_src};

  assign stage[0] = fit_valid;

  lom_clock_gate u_gate_stage (
    .clk       (clk),
    .enable    (advance | clear | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_stage)
  );

  always_ff @(posedge gated_stage) begin
    if (!rst_n || clear) begin
      stage[LAST:1] <= '0;
    end else begin
      stage[LAST:1] <= stage[LAST-1:0];
    end
  end

  assign busy      = |stage[LAST:1];
  assign row_valid = stage[LAST] & advance;

  // Every stage shares its multipliers over the issue interval, so a record
  // must come at least ISSUE advancing steps after the one before it.
  assert property (@(posedge clk) disable iff (!rst_n || clear)
                   !(fit_valid && advance && |stage[ISSUE-1:1]))
    else $error("fit record less than ISSUE steps after the one before");

  // ==========================================================================
  // Capture
  // ==========================================================================

  logic [23:0]          max_dist2;
  logic                 gated_limit;
  logic [4:0][2:0][11:0] local_next;
  logic [4:0][2:0][11:0] local_points;
  logic [1:0]           flags_next;
  logic [1:0]           flags;
  logic [2:0][18:0]     rotated;
  logic                 gated_capture;

  lom_clock_gate u_gate_limit (
    .clk       (clk),
    .enable    (clear),
    .scan_en   (scan_en),
    .gated_clk (gated_limit)
  );

  always_ff @(posedge gated_limit) begin
    max_dist2 <= cfg_max_dist2;
  end

  // u_i = sat12(m_i - q)
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int a = 0; a < 3; a++) begin
        logic signed [16:0] offset;
        offset = 17'(signed'(fit_points[i][a])) - 17'(signed'(fit_q[a]));
        if (offset > 17'sd2047) begin
          local_next[i][a] = 12'h7FF;
        end else if (offset < -17'sd2048) begin
          local_next[i][a] = 12'h800;
        end else begin
          local_next[i][a] = offset[11:0];
        end
      end
    end
  end

  // Type and skip flag: fewer than five usable points or m_4 too far
  assign flags_next = {fit_type, ~fit_enough | (24'(fit_far_distance) > max_dist2)};

  lom_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (advance & fit_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_capture)
  );

  always_ff @(posedge gated_capture) begin
    local_points <= local_next;
    flags        <= flags_next;
    rotated      <= fit_h;
  end

  // ==========================================================================
  // Covariance and matrix
  // ==========================================================================

  logic [2:0][14:0] point_sum;
  logic [5:0][27:0] covariance;

  lom_fit_covariance u_covariance (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .step         (stage[1 +: 6]),
    .local_points (local_points),
    .point_sum    (point_sum),
    .covariance   (covariance)
  );

  // Type and skip flag up to the unit of v. The type is tapped for the
  // matrix; the skip flag then takes a zero v, which also covers T = 0,
  // since a positive semidefinite M with zero trace is zero.
  localparam int FLAGS_FIRST = ISSUE;
  localparam int FLAGS_LAST  = UNIT;
  localparam int FLAGS_HOPS  = hop_count(FLAGS_FIRST, FLAGS_LAST);

  logic [FLAGS_HOPS-1:0]      flags_hop;
  logic [FLAGS_HOPS-1:0][1:0] flags_taps;
  logic [1:0]                 flags_at_unit;

  for (genvar k = 0; k < FLAGS_HOPS; k++) begin : g_flags_hop
    assign flags_hop[k] = stage[hop_step(FLAGS_FIRST, FLAGS_LAST, k)];
  end

  lom_fit_delay #(
    .WIDTH (2),
    .HOPS  (FLAGS_HOPS)
  ) u_flags (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (flags_hop),
    .data_in  (flags),
    .taps     (flags_taps),
    .data_out (flags_at_unit)
  );

  logic                  edge_at_matrix;
  logic [5:0][12:0]      matrix [ITERATIONS+1];
  logic [2:0][12:0]      vector [ITERATIONS+1];
  logic [ITERATIONS-1:0] zero_power;

  // At ISSUE = 8 the matrix comes before the first hop
  if (MATRIX <= FLAGS_FIRST) begin : g_edge_early
    assign edge_at_matrix = flags[1];
  end else begin : g_edge_tap
    assign edge_at_matrix = flags_taps[tap_at(FLAGS_FIRST, FLAGS_LAST, MATRIX)][1];
  end

  lom_fit_matrix u_matrix (
    .clk          (clk),
    .scan_en      (scan_en),
    .advance      (advance),
    .step         (stage[MATRIX +: 3]),
    .edge_feature (edge_at_matrix),
    .covariance   (covariance),
    .matrix       (matrix[0]),
    .start        (vector[0])
  );

  // ==========================================================================
  // Power iteration
  // ==========================================================================

  // Iteration k takes N and v one step before its first row, and hands v
  // to the next iteration four steps later.
  for (genvar k = 0; k < ITERATIONS; k++) begin : g_power
    lom_fit_power #(
      .PASS_ON    (k < ITERATIONS - 1),
      .COMPLEMENT (k % 2 == 1)
    ) u_power (
      .clk        (clk),
      .scan_en    (scan_en),
      .advance    (advance),
      .step       (stage[POWER + 4 * k +: 4]),
      .matrix_in  (matrix[k]),
      .vector_in  (vector[k]),
      .matrix_out (matrix[k+1]),
      .vector_out (vector[k+1]),
      .zero       (zero_power[k])
    );
  end

  logic unused_power;

  assign unused_power = ^{matrix[ITERATIONS], zero_power[ITERATIONS-2:0]};

  // ==========================================================================
  // n = unit(v)
  // ==========================================================================

  logic             zero_vector;
  logic [2:0][15:0] direction;
  logic [1:0]       flags_at_edge_next;

  lom_fit_unit #(
    .BYPASS (0)
  ) u_unit (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .step        (stage[UNIT +: 6]),
    .scaled_in   (vector[ITERATIONS]),
    .zero_in     (zero_power[ITERATIONS-1]),
    .take_bypass (1'b0),
    .bypass      ('0),
    .zero        (zero_vector),
    .unit_vector (direction)
  );

  assign flags_at_edge_next = {flags_at_unit[1], flags_at_unit[0] | zero_vector};

  // ==========================================================================
  // Point sum to the edge and the residual
  // ==========================================================================

  localparam int SUM_FIRST      = ISSUE + 1;
  localparam int SUM_LAST       = EDGE - 1;
  localparam int SUM_HOPS       = hop_count(SUM_FIRST, SUM_LAST);
  localparam int SUM_LATE_FIRST = EDGE - 1 + ISSUE;
  localparam int SUM_LATE_LAST  = read_hop(SUM_LATE_FIRST, RESIDUAL, RESIDUAL);
  localparam int SUM_LATE_HOPS  = hop_count(SUM_LATE_FIRST, SUM_LATE_LAST);

  logic [SUM_HOPS-1:0]               sum_hop;
  logic [SUM_HOPS-1:0][2:0][14:0]    sum_taps;
  logic [2:0][14:0]                  sum_at_edge;
  logic [SUM_LATE_HOPS-1:0]          sum_late_hop;
  logic [SUM_LATE_HOPS-1:0][2:0][14:0] sum_late_taps;
  logic [2:0][14:0]                  sum_at_residual;
  logic                              unused_sum_taps;

  for (genvar k = 0; k < SUM_HOPS; k++) begin : g_sum_hop
    assign sum_hop[k] = stage[hop_step(SUM_FIRST, SUM_LAST, k)];
  end

  for (genvar k = 0; k < SUM_LATE_HOPS; k++) begin : g_sum_late_hop
    assign sum_late_hop[k] = stage[hop_step(SUM_LATE_FIRST, SUM_LATE_LAST, k)];
  end

  lom_fit_delay #(
    .WIDTH (45),
    .HOPS  (SUM_HOPS)
  ) u_sum (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (sum_hop),
    .data_in  (point_sum),
    .taps     (sum_taps),
    .data_out (sum_at_edge)
  );

  lom_fit_delay #(
    .WIDTH (45),
    .HOPS  (SUM_LATE_HOPS)
  ) u_sum_late (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (sum_late_hop),
    .data_in  (sum_at_edge),
    .taps     (sum_late_taps),
    .data_out (sum_at_residual)
  );

  assign unused_sum_taps = ^{sum_taps, sum_late_taps};

  // ==========================================================================
  // Edge offset G and nu
  // ==========================================================================

  logic [2:0][12:0] offset_scaled;
  logic             offset_zero;

  lom_fit_edge u_edge (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .step      (stage[EDGE +: 6]),
    .point_sum (sum_at_edge),
    .direction (direction),
    .scaled    (offset_scaled),
    .zero      (offset_zero)
  );

  // Type and skip flag, and n for planes, up to the unit of G
  localparam int LATE_FIRST = UNIT + ISSUE;
  localparam int LATE_LAST  = read_hop(LATE_FIRST, EDGE_UNIT + 4, EDGE_UNIT + 5);
  localparam int LATE_HOPS  = hop_count(LATE_FIRST, LATE_LAST);
  localparam int N_FIRST    = UNIT + 5 + ISSUE;
  localparam int N_LAST     = read_hop(N_FIRST, EDGE_UNIT + 5, EDGE_UNIT + 5);
  localparam int N_HOPS     = hop_count(N_FIRST, N_LAST);

  logic [LATE_HOPS-1:0]           late_hop;
  logic [LATE_HOPS-1:0][1:0]      late_taps;
  logic [1:0]                     flags_at_edge_unit;
  logic [N_HOPS-1:0]              direction_hop;
  logic [N_HOPS-1:0][2:0][15:0]   direction_taps;
  logic [2:0][15:0]               direction_late;
  logic                           unused_late_taps;

  for (genvar k = 0; k < LATE_HOPS; k++) begin : g_late_hop
    assign late_hop[k] = stage[hop_step(LATE_FIRST, LATE_LAST, k)];
  end

  for (genvar k = 0; k < N_HOPS; k++) begin : g_direction_hop
    assign direction_hop[k] = stage[hop_step(N_FIRST, N_LAST, k)];
  end

  lom_fit_delay #(
    .WIDTH (2),
    .HOPS  (LATE_HOPS)
  ) u_late_flags (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (late_hop),
    .data_in  (flags_at_edge_next),
    .taps     (late_taps),
    .data_out (flags_at_edge_unit)
  );

  lom_fit_delay #(
    .WIDTH (48),
    .HOPS  (N_HOPS)
  ) u_direction (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (direction_hop),
    .data_in  (direction),
    .taps     (direction_taps),
    .data_out (direction_late)
  );

  assign unused_late_taps = ^{late_taps, direction_taps};

  logic             zero_offset;
  logic [2:0][15:0] normal;

  lom_fit_unit #(
    .BYPASS (1)
  ) u_edge_unit (
    .clk         (clk),
    .scan_en     (scan_en),
    .advance     (advance),
    .step        (stage[EDGE_UNIT +: 6]),
    .scaled_in   (offset_scaled),
    .zero_in     (offset_zero),
    .take_bypass (~flags_at_edge_unit[1]),
    .bypass      (direction_late),
    .zero        (zero_offset),
    .unit_vector (normal)
  );

  // ==========================================================================
  // Residual and Jacobian row
  // ==========================================================================

  localparam int SKIP_FIRST = EDGE_UNIT + 4;
  localparam int SKIP_LAST  = RESIDUAL + 3;
  localparam int SKIP_HOPS  = hop_count(SKIP_FIRST, SKIP_LAST);

  logic                  skip_next;
  logic [SKIP_HOPS-1:0]  skip_hop;
  logic [SKIP_HOPS-1:0]  skip_taps;
  logic                  skip;
  logic                  unused_skip_taps;

  // A zero G skips an edge
  assign skip_next = flags_at_edge_unit[0] | (flags_at_edge_unit[1] & zero_offset);

  for (genvar k = 0; k < SKIP_HOPS; k++) begin : g_skip_hop
    assign skip_hop[k] = stage[hop_step(SKIP_FIRST, SKIP_LAST, k)];
  end

  lom_fit_delay #(
    .WIDTH (1),
    .HOPS  (SKIP_HOPS)
  ) u_skip (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (skip_hop),
    .data_in  (skip_next),
    .taps     (skip_taps),
    .data_out (skip)
  );

  assign unused_skip_taps = ^skip_taps;

  localparam int H_FIRST = ISSUE;
  localparam int H_LAST  = RESIDUAL;
  localparam int H_HOPS  = hop_count(H_FIRST, H_LAST);

  logic [H_HOPS-1:0]             rotated_hop;
  logic [H_HOPS-1:0][2:0][18:0]  rotated_taps;
  logic [2:0][18:0]              rotated_late;
  logic                          unused_rotated_taps;

  for (genvar k = 0; k < H_HOPS; k++) begin : g_rotated_hop
    assign rotated_hop[k] = stage[hop_step(H_FIRST, H_LAST, k)];
  end

  lom_fit_delay #(
    .WIDTH (57),
    .HOPS  (H_HOPS)
  ) u_rotated (
    .clk      (clk),
    .scan_en  (scan_en),
    .advance  (advance),
    .hop      (rotated_hop),
    .data_in  (rotated),
    .taps     (rotated_taps),
    .data_out (rotated_late)
  );

  assign unused_rotated_taps = ^rotated_taps;

  lom_fit_residual u_residual (
    .clk       (clk),
    .scan_en   (scan_en),
    .advance   (advance),
    .step      (stage[RESIDUAL +: 5]),
    .normal    (normal),
    .point_sum (sum_at_residual),
    .rotated   (rotated_late),
    .used_next (~skip),
    .jacobian  (row_j),
    .residual  (row_r),
    .used      (row_used)
  );

endmodule
