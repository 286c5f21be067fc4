// ============================================================================
// lom_merge.sv : five nearest of the lane lists, fit interface
// ============================================================================

module lom_merge #(
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              stall,
  input  logic                              match_start,
  input  logic                              match_abort,
  input  logic [32/LANES-1:0]               phase_select,

  input  logic [LANES-1:0][4:0][58:0]       lane_list,

  input  logic                              issue_valid,
  input  logic                              issue_end,
  input  logic                              issue_type,
  input  logic [2:0][15:0]                  issue_q,
  input  logic [2:0][18:0]                  issue_h,

  output logic                              pass_flushed,
  output logic                              fit_valid,
  output logic                              fit_type,
  output logic [2:0][15:0]                  fit_q,
  output logic [2:0][18:0]                  fit_h,
  output logic                              fit_enough,
  output logic [4:0][2:0][15:0]             fit_points,
  output logic [22:0]                       fit_far_distance
);

  localparam int ISSUE      = 32 / LANES;

  // The lanes write a feature's finished list in the fourth cycle of the
  // next slot and keep it for ISSUE non-stall cycles. With eight lanes the
  // merge takes one pair of lists in each of the next four cycles into a
  // running list. With four lanes both pairs are merged in the next cycle
  // and the two pair lists in the one after. The fit registers take the
  // output of the last merge step.
  localparam int FIT_STEP    = LANES == 8 ? 0 : 5;
  localparam int META_DEPTH  = LANES == 8 ? 3 : 2;

  function automatic logic at_step(input logic [ISSUE-1:0] select, input int step);
    return select[step % ISSUE];
  endfunction

  logic run;
  logic flush;

  assign run   = ~stall;
  assign flush = ~rst_n | match_start | match_abort;

  // --------------------------------------------------------------------------
  // Feature data, delayed to the fit registers
  // --------------------------------------------------------------------------

  logic                               meta_clk;
  logic [META_DEPTH-1:0]              meta_valid;
  logic [META_DEPTH-1:0]              meta_end;
  logic [META_DEPTH-1:0]              meta_type;
  logic [META_DEPTH-1:0][2:0][15:0]   meta_q;
  logic [META_DEPTH-1:0][2:0][18:0]   meta_h;

  lom_clock_gate u_meta_gate (
    .clk       (clk),
    .enable    ((run & at_step(phase_select, 2)) | flush),
    .scan_en   (scan_en),
    .gated_clk (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    if (flush) begin
      meta_valid <= '0;
      meta_end   <= '0;
    end else begin
      meta_valid <= {meta_valid[META_DEPTH-2:0], issue_valid};
      meta_end   <= {meta_end[META_DEPTH-2:0], issue_end};
    end
    meta_type <= {meta_type[META_DEPTH-2:0], issue_type};
    meta_q    <= {meta_q[META_DEPTH-2:0], issue_q};
    meta_h    <= {meta_h[META_DEPTH-2:0], issue_h};
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [4:0][58:0] final_first;
  logic [4:0][58:0] final_second;
  logic [4:0][58:0] final_list;

  lom_list_merge u_final_merge (
    .first  (final_first),
    .second (final_second),
    .merged (final_list)
  );

  if (LANES == 8) begin : g_running
    // Pair p is merged in phase p and joins the running list one cycle later
    logic [4:0][58:0] pair;
    logic [4:0][58:0] pair_q;
    logic [4:0][58:0] running;
    logic             pair_clk;
    logic             running_clk;
    logic             running_first;

    logic [4:0][58:0] pair_first;
    logic [4:0][58:0] pair_second;

    always_comb begin
      pair_first  = '0;
      pair_second = '0;
      for (int pair_index = 0; pair_index < 4; pair_index++) begin
        pair_first  = pair_first  | ({5 * 59{phase_select[pair_index]}} & lane_list[2 * pair_index]);
        pair_second = pair_second | ({5 * 59{phase_select[pair_index]}} & lane_list[2 * pair_index + 1]);
      end
    end

    lom_list_merge u_pair_merge (
      .first  (pair_first),
      .second (pair_second),
      .merged (pair)
    );

    lom_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (run),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    lom_clock_gate u_running_gate (
      .clk       (clk),
      .enable    (run),
      .scan_en   (scan_en),
      .gated_clk (running_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= pair;
    end

    // The first pair starts the running list in place of a merge
    assign running_first = at_step(phase_select, 1);

    always_ff @(posedge running_clk) begin
      running <= running_first ? pair_q : final_list;
    end

    assign final_first = running;

    assign final_second = pair_q;
  end else begin : g_tree
    logic [4:0][58:0] low_pair;
    logic [4:0][58:0] high_pair;
    logic [4:0][58:0] low_pair_q;
    logic [4:0][58:0] high_pair_q;
    logic             pair_clk;

    lom_list_merge u_low_merge (
      .first  (lane_list[0]),
      .second (lane_list[1]),
      .merged (low_pair)
    );

    lom_list_merge u_high_merge (
      .first  (lane_list[2]),
      .second (lane_list[3]),
      .merged (high_pair)
    );

    lom_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (run & at_step(phase_select, 4)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      low_pair_q  <= low_pair;
      high_pair_q <= high_pair;
    end

    assign final_first  = low_pair_q;
    assign final_second = high_pair_q;
  end

  // --------------------------------------------------------------------------
  // Fit registers
  // --------------------------------------------------------------------------

  logic                  fit_clk;
  logic                  strobe_clk;
  logic [4:0]            present;
  logic [4:0][2:0][15:0] points;

  always_comb begin
    for (int rank = 0; rank < 5; rank++) begin
      present[rank] = final_list[rank][58:36] != '1;
      for (int axis = 0; axis < 3; axis++) begin
        points[rank][axis] = present[rank]
                           ? meta_q[META_DEPTH-1][axis] + 16'($signed(final_list[rank][12 * axis +: 12]))
                           : 16'd0;
      end
    end
  end

  lom_clock_gate u_fit_gate (
    .clk       (clk),
    .enable    (run & at_step(phase_select, FIT_STEP) & meta_valid[META_DEPTH-1]),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_type         <= meta_type[META_DEPTH-1];
    fit_q            <= meta_q[META_DEPTH-1];
    fit_h            <= meta_h[META_DEPTH-1];
    fit_enough       <= present[4];
    fit_points       <= points;
    fit_far_distance <= present[4] ? final_list[4][58:36] : 23'd0;
  end

  lom_clock_gate u_strobe_gate (
    .clk       (clk),
    .enable    (run | flush),
    .scan_en   (scan_en),
    .gated_clk (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    if (flush) begin
      fit_valid    <= 1'b0;
      pass_flushed <= 1'b0;
    end else begin
      fit_valid    <= at_step(phase_select, FIT_STEP) & meta_valid[META_DEPTH-1];
      pass_flushed <= at_step(phase_select, FIT_STEP) & meta_end[META_DEPTH-1];
    end
  end

endmodule
