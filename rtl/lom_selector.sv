// ============================================================================
// lom_selector.sv : edge and plane feature selection
// ============================================================================

module lom_selector (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [lom_pkg::STALL_COPIES-1:0]   match_stall_src,
  input  logic [lom_pkg::STALL_COPIES-1:0]   outbuf_stall_src,

  input  logic                               sel_start,
  input  logic [7:0]                         cfg_lines_per_sweep,
  input  logic [10:0]                        cfg_line_cap,
  input  logic [3:0]                         cfg_min_gap,
  input  logic [15:0]                        cfg_edge_thr,
  input  logic [15:0]                        cfg_plane_thr,

  input  logic                               s_pt_tvalid,
  output logic                               s_pt_tready,
  input  logic [63:0]                        s_pt_tdata,
  input  logic                               s_pt_tlast,

  output logic                               feature_valid,
  output logic [63:0]                        feature_data,
  output logic [9:0]                         feature_index,
  output logic                               sweep_end,
  output logic                               sel_done,
  output logic [10:0]                        feat_count
);

  localparam int REGION = lom_pkg::REGION_WEST;
  localparam int WINDOW = 11;
  localparam int CENTRE = 5;

  logic stall;
  logic advance;

  assign stall   = match_stall_src[REGION] | outbuf_stall_src[REGION];
  assign advance = ~stall;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic pipe_clk;
  logic pipe_enable;
  logic window_clk;
  logic window_enable;
  logic config_clk;
  logic in_valid;

  // The valid bits sit on the free clock with advance as their enable, so
  // that rst_n reaches no clock gate enable and clears them under a stall.
  assign pipe_enable   = advance;
  assign window_enable = advance & in_valid;

  lom_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  lom_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  lom_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (sel_start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // ==========================================================================
  // Configuration copied at the start
  // ==========================================================================

  logic [10:0] line_cap;
  logic [3:0]  min_gap;
  logic [15:0] edge_thr;
  logic [15:0] plane_thr;

  always_ff @(posedge config_clk) begin
    line_cap  <= cfg_line_cap;
    min_gap   <= cfg_min_gap;
    edge_thr  <= cfg_edge_thr;
    plane_thr <= cfg_plane_thr;
  end

  // ==========================================================================
  // Point intake and sweep end
  // ==========================================================================

  logic       accepting;
  logic [7:0] lines_left;
  logic       last_line;
  logic       take;
  logic       take_end;

  assign s_pt_tready = accepting & advance;
  assign take        = s_pt_tvalid & s_pt_tready;
  assign take_end    = take & s_pt_tlast & last_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting  <= 1'b0;
      lines_left <= '0;
      last_line  <= 1'b0;
    end else if (sel_start) begin
      accepting  <= 1'b1;
      lines_left <= cfg_lines_per_sweep;
      last_line  <= (cfg_lines_per_sweep == 8'd1);
    end else if (take & s_pt_tlast) begin
      accepting  <= ~last_line;
      lines_left <= lines_left - 8'd1;
      last_line  <= (lines_left == 8'd2);
    end
  end

  logic        in_last;
  logic        in_end;
  logic [47:0] in_position;
  logic [15:0] in_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= s_pt_tvalid & accepting;
    end
  end

  always_ff @(posedge pipe_clk) begin
    in_last     <= s_pt_tlast;
    in_end      <= take_end;
    in_position <= s_pt_tdata[47:0];
    in_range    <= s_pt_tdata[63:48];
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [WINDOW-1:0][15:0]   window_range;
  logic [CENTRE:0][47:0]     window_position;
  logic [3:0]                newest_index;
  logic                      line_begins;
  logic                      window_valid;
  logic                      window_last;
  logic                      window_end;

  always_ff @(posedge window_clk) begin
    window_range    <= {window_range[WINDOW-2:0], in_range};
    window_position <= {window_position[CENTRE-1:0], in_position};
  end

  // Index of the newest point within its line, saturating at the window size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_index <= '0;
      line_begins  <= 1'b1;
    end else if (sel_start) begin
      newest_index <= '0;
      line_begins  <= 1'b1;
    end else if (advance & in_valid) begin
      line_begins <= in_last;
      if (line_begins) begin
        newest_index <= '0;
      end else if (newest_index != 4'(WINDOW - 1)) begin
        newest_index <= newest_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (advance) begin
      window_valid <= in_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    window_last <= in_last;
    window_end  <= in_end;
  end

  // ==========================================================================
  // Half sums of the neighbours
  // ==========================================================================

  logic [18:0] before_sum;
  logic [18:0] after_sum;
  logic        all_nonzero;

  always_comb begin
    before_sum  = '0;
    after_sum   = '0;
    all_nonzero = 1'b1;
    for (int i = 0; i < CENTRE; i++) begin
      before_sum = before_sum + 19'(window_range[CENTRE + 1 + i]);
      after_sum  = after_sum + 19'(window_range[i]);
    end
    for (int i = 0; i < WINDOW; i++) begin
      all_nonzero = all_nonzero & (window_range[i] != 16'd0);
    end
  end

  logic        sum_valid;
  logic        sum_candidate;
  logic        sum_last;
  logic        sum_end;
  logic [18:0] sum_before;
  logic [18:0] sum_after;
  logic [15:0] sum_centre;
  logic [47:0] sum_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= window_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    sum_candidate <= (newest_index == 4'(WINDOW - 1)) & all_nonzero;
    sum_last      <= window_last;
    sum_end       <= window_end;
    sum_before    <= before_sum;
    sum_after     <= after_sum;
    sum_centre    <= window_range[CENTRE];
    sum_position  <= window_position[CENTRE];
  end

  // ==========================================================================
  // Signed curvature and threshold parts
  // ==========================================================================

  logic signed [20:0] difference_next;

  assign difference_next = $signed({2'b00, sum_before}) + $signed({2'b00, sum_after})
                         - $signed({2'b00, sum_centre, 3'b000})
                         - $signed({4'b0000, sum_centre, 1'b0});

  // Each 16x16 threshold product is taken as four 8x8 parts, which are
  // added in the next stage, so that neither step exceeds a cycle. Part p
  // holds threshold byte p/2 times range byte p%2.
  logic [3:0][15:0] edge_parts_next;
  logic [3:0][15:0] plane_parts_next;

  for (genvar p = 0; p < 4; p++) begin : g_parts
    assign edge_parts_next[p]  = edge_thr[8*(p/2) +: 8] * sum_centre[8*(p%2) +: 8];
    assign plane_parts_next[p] = plane_thr[8*(p/2) +: 8] * sum_centre[8*(p%2) +: 8];
  end

  logic               part_valid;
  logic               part_candidate;
  logic               part_last;
  logic               part_end;
  logic signed [20:0] part_difference;
  logic [3:0][15:0]   part_edge;
  logic [3:0][15:0]   part_plane;
  logic [47:0]        part_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else if (advance) begin
      part_valid <= sum_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    part_candidate  <= sum_candidate;
    part_last       <= sum_last;
    part_end        <= sum_end;
    part_difference <= difference_next;
    part_edge       <= edge_parts_next;
    part_plane      <= plane_parts_next;
    part_position   <= sum_position;
  end

  // ==========================================================================
  // Full products
  // ==========================================================================

  function automatic logic [31:0] join_parts(input logic [3:0][15:0] parts);
    return 32'(parts[0]) + {8'd0, parts[1], 8'd0} + {8'd0, parts[2], 8'd0} + {parts[3], 16'd0};
  endfunction

  logic               curve_valid;
  logic               curve_candidate;
  logic               curve_last;
  logic               curve_end;
  logic signed [20:0] difference;
  logic [31:0]        edge_product;
  logic [31:0]        plane_product;
  logic [47:0]        curve_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      curve_valid <= 1'b0;
    end else if (advance) begin
      curve_valid <= part_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    curve_candidate <= part_candidate;
    curve_last      <= part_last;
    curve_end       <= part_end;
    difference      <= part_difference;
    edge_product    <= join_parts(part_edge);
    plane_product   <= join_parts(part_plane);
    curve_position  <= part_position;
  end

  // ==========================================================================
  // Classification
  // ==========================================================================

  // The comparisons of the curvature c = |d| are made on both signs of d in
  // parallel, so that no absolute value sits in front of them.
  logic signed [33:0] scaled;
  logic signed [33:0] edge_limit;
  logic signed [33:0] plane_limit;
  logic               is_edge;
  logic               is_plane;
  logic [14:0]        negated;
  logic               clipped;
  logic [14:0]        curvature_clipped;

  assign scaled      = 34'(difference) <<< 8;
  assign edge_limit  = $signed({2'b00, edge_product});
  assign plane_limit = $signed({2'b00, plane_product});

  assign is_edge  = (scaled - edge_limit > 0) | (scaled + edge_limit < 0);
  assign is_plane = (scaled - plane_limit < 0) & (scaled + plane_limit > 0);

  assign negated           = -difference[14:0];
  assign clipped           = (difference >= 21'sd32767) | (difference <= -21'sd32767);
  assign curvature_clipped = clipped ? 15'h7FFF : (difference[20] ? negated : difference[14:0]);

  logic        class_valid;
  logic        class_candidate;
  logic        class_edge;
  logic        class_last;
  logic        class_end;
  logic [14:0] class_curvature;
  logic [47:0] class_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else if (advance) begin
      class_valid <= curve_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    class_candidate <= curve_candidate & (is_edge | is_plane);
    class_edge      <= is_edge;
    class_last      <= curve_last;
    class_end       <= curve_end;
    class_curvature <= curvature_clipped;
    class_position  <= curve_position;
  end

  // ==========================================================================
  // Caps and spacing
  // ==========================================================================

  // Points are decided in stream order, one per cycle, so the counters form
  // a loop of one cycle.
  logic [10:0] line_count;
  logic [10:0] sweep_count;
  logic [4:0]  gap;
  logic        decide;
  logic        select;

  assign decide = advance & class_valid;
  assign select = class_candidate
                & (line_count < line_cap)
                & (sweep_count != 11'(lom_pkg::FEATURES))
                & (gap > {1'b0, min_gap});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count  <= '0;
      sweep_count <= '0;
      gap         <= 5'd16;
    end else if (sel_start) begin
      line_count  <= '0;
      sweep_count <= '0;
      gap         <= 5'd16;
    end else if (decide) begin
      if (select) begin
        sweep_count <= sweep_count + 11'd1;
      end
      if (class_last) begin
        line_count <= '0;
        gap        <= 5'd16;
      end else if (select) begin
        line_count <= line_count + 11'd1;
        gap        <= 5'd1;
      end else if (gap != 5'd16) begin
        gap        <= gap + 5'd1;
      end
    end
  end

  assign feat_count = sweep_count;

  // ==========================================================================
  // Feature output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_valid <= 1'b0;
      sweep_end     <= 1'b0;
    end else if (advance) begin
      feature_valid <= class_valid & select;
      sweep_end     <= class_valid & class_end;
    end
  end

  always_ff @(posedge pipe_clk) begin
    feature_data  <= {class_edge, class_curvature, class_position};
    feature_index <= sweep_count[9:0];
  end

  // The last feature and the store's last word are taken at the edge where
  // the end marker leaves, so the phase is done one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_done <= 1'b0;
    end else begin
      sel_done <= advance & sweep_end;
    end
  end

endmodule
