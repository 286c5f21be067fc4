// ============================================================================
// match_harness.sv : match subsystem testbench against model files
// ============================================================================

module match_harness #(
  parameter int LANES = 8
);

  localparam int COPIES    = lom_pkg::STALL_COPIES;
  localparam int MAX_WORDS = 4096;
  localparam int TIMEOUT   = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;


  always #1 clk = ~clk;

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] setup [32];
  logic [63:0] features [MAX_WORDS];
  logic [64:0] map_words [MAX_WORDS];
  string       folder;
  int          log_file;

  int          feature_total;
  int          map_total;
  int          map_gap;
  int          abort_at;
  int          reset_at;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic                   feature_valid = 1'b0;
  logic [63:0]            feature_data = '0;
  logic [9:0]             feature_index = '0;
  logic                   sweep_end = 1'b0;

  logic                   fs_rd_en;
  logic [8:0]             fs_rd_addr;
  logic [127:0]           fs_rd_data;

  logic                   s_map_tvalid = 1'b0;
  logic                   s_map_tready;
  logic [63:0]            s_map_tdata = '0;
  logic                   s_map_tlast = 1'b0;

  logic                   map_start = 1'b0;
  logic                   map_done;
  logic                   match_start = 1'b0;
  logic                   match_abort = 1'b0;
  logic                   match_done;

  logic [3:0]             cfg_voxel_shift;
  logic [8:0][15:0]       cfg_pose_r;
  logic [2:0][15:0]       cfg_pose_t;
  logic [23:0]            cfg_max_dist2;
  logic [10:0]            feat_count;
  logic [11:0]            map_count;
  logic [15:0]            map_dropped;

  logic [COPIES-1:0]      match_stall_src;
  logic [COPIES-1:0]      outbuf_stall_src = '0;

  logic                   fit_valid;
  logic                   fit_type;
  logic [2:0][15:0]       fit_q;
  logic [2:0][18:0]       fit_h;
  logic                   fit_enough;
  logic [4:0][2:0][15:0]  fit_points;
  logic [22:0]            fit_far_distance;
  logic                   fit_busy;
  logic                   fit_unit_busy;
  logic                   accumulator_busy;

  logic                   row_valid;
  logic                   row_used;
  logic [5:0][15:0]       row_j;
  logic [15:0]            row_r;
  logic [20:0][47:0]      jtj;
  logic [5:0][47:0]       jtr;
  logic [10:0]            used_count;
  logic [10:0]            skipped_count;

  lom_feature_store u_feature_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .feature_valid    (feature_valid),
    .feature_data     (feature_data),
    .feature_index    (feature_index),
    .sweep_end        (sweep_end),
    .fs_rd_en         (fs_rd_en),
    .fs_rd_addr       (fs_rd_addr),
    .fs_rd_data       (fs_rd_data)
  );

  lom_match #(
    .LANES (LANES)
  ) u_match (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .s_map_tvalid     (s_map_tvalid),
    .s_map_tready     (s_map_tready),
    .s_map_tdata      (s_map_tdata),
    .s_map_tlast      (s_map_tlast),
    .map_start        (map_start),
    .map_done         (map_done),
    .match_start      (match_start),
    .match_abort      (match_abort),
    .match_done       (match_done),
    .cfg_voxel_shift  (cfg_voxel_shift),
    .cfg_pose_r       (cfg_pose_r),
    .cfg_pose_t       (cfg_pose_t),
    .feat_count       (feat_count),
    .map_count        (map_count),
    .map_dropped      (map_dropped),
    .fs_rd_en         (fs_rd_en),
    .fs_rd_addr       (fs_rd_addr),
    .fs_rd_data       (fs_rd_data),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .fit_valid        (fit_valid),
    .fit_type         (fit_type),
    .fit_q            (fit_q),
    .fit_h            (fit_h),
    .fit_enough       (fit_enough),
    .fit_points       (fit_points),
    .fit_far_distance (fit_far_distance),
    .fit_busy         (fit_busy)
  );

  assign fit_busy = fit_unit_busy | accumulator_busy;

  lom_fit #(
    .LANES (LANES)
  ) u_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .clear            (match_start | match_abort),
    .cfg_max_dist2    (cfg_max_dist2),
    .fit_valid        (fit_valid),
    .fit_type         (fit_type),
    .fit_q            (fit_q),
    .fit_h            (fit_h),
    .fit_enough       (fit_enough),
    .fit_points       (fit_points),
    .fit_far_distance (fit_far_distance),
    .row_valid        (row_valid),
    .row_used         (row_used),
    .row_j            (row_j),
    .row_r            (row_r),
    .busy             (fit_unit_busy)
  );

  lom_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .clear            (match_start),
    .row_valid        (row_valid),
    .row_used         (row_used),
    .row_j            (row_j),
    .row_r            (row_r),
    .jtj              (jtj),
    .jtr              (jtr),
    .used_count       (used_count),
    .skipped_count    (skipped_count),
    .busy             (accumulator_busy)
  );

  // ==========================================================================
  // Fit input log
  // ==========================================================================

  // The fit takes its inputs in a cycle without a stall at its own region
  logic fit_take;
  logic in_pass = 1'b0;
  int   pass_cycles;
  int   stall_cycles;
  int   fit_count;

  assign fit_take = fit_valid & ~(match_stall_src[lom_pkg::REGION_EAST]
                                | outbuf_stall_src[lom_pkg::REGION_EAST]);

  // Pass marks, in cycles from the pass start
  int first_read;
  int last_fit;
  int flushed;
  int fit_idle;

  // PASS_CYCLES runs from the cycle after match_start to that of match_done
  always @(posedge clk) begin
    if (!rst_n) begin
      in_pass      <= 1'b0;
    end else if (match_start) begin
      in_pass      <= 1'b1;
      pass_cycles  <= 0;
      stall_cycles <= 0;
      first_read   <= -1;
      last_fit     <= -1;
      flushed      <= -1;
      fit_idle     <= -1;
    end else if (in_pass) begin
      pass_cycles <= pass_cycles + 1;
      if (first_read < 0 && u_match.lane_ce != '0) begin
        first_read <= pass_cycles + 1;
      end
      if (fit_take) begin
        last_fit <= pass_cycles + 1;
      end
      if (u_match.pass_flushed) begin
        flushed <= pass_cycles + 1;
      end
      if (fit_busy) begin
        fit_idle <= pass_cycles + 2;
      end
      if (match_stall_src[lom_pkg::REGION_CENTRE]) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (match_done || match_abort) begin
        in_pass <= 1'b0;
      end
    end
    if (in_pass && fit_take) begin
      $fwrite(log_file, "fit %0d %0d", fit_count, fit_type);
      for (int axis = 0; axis < 3; axis++) begin
        $fwrite(log_file, " %0d", $signed(fit_q[axis]));
      end
      for (int axis = 0; axis < 3; axis++) begin
        $fwrite(log_file, " %0d", $signed(fit_h[axis]));
      end
      $fwrite(log_file, " %0d %0d", fit_enough, fit_far_distance);
      for (int rank = 0; rank < 5; rank++) begin
        for (int axis = 0; axis < 3; axis++) begin
          $fwrite(log_file, " %0d", $signed(fit_points[rank][axis]));
        end
      end
      $fwrite(log_file, "\n");
      fit_count <= fit_count + 1;
    end
  end

  // Slot length and bucket counts of each issued feature, as the control
  // takes them at a slot end
  always @(posedge clk) begin
    if (in_pass && u_match.u_control.active_next && u_match.u_control.slot_end
        && u_match.issue_valid) begin
      $fwrite(log_file, "slot %0d", u_match.u_control.issue_length);
      for (int bank = 0; bank < lom_pkg::BANKS; bank++) begin
        $fwrite(log_file, " %0d", u_match.issue_count[bank]);
      end
      $fwrite(log_file, "\n");
    end
  end

  // Watchdog
  int cycle_count = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (cycle_count > 4 * TIMEOUT) begin
      $fatal(1, "watchdog: %0d cycles", cycle_count);
    end
  end

  // Stall copies must agree in every cycle
  always @(posedge clk) begin
    if (rst_n && !(match_stall_src == '0 || match_stall_src == '1)) begin
      $error("stall copies differ: %b", match_stall_src);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Inputs change at the falling edge, so that every process of the rising
  // edge sees them settled.
  logic map_taken;

  always @(posedge clk) begin
    map_taken <= s_map_tvalid & s_map_tready;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic map_fill();
    int cycles;

    // The first word is offered before map_start, and is taken in the
    // cycle of map_start
    s_map_tvalid = map_total > 0;
    s_map_tdata  = map_words[0][63:0];
    s_map_tlast  = map_words[0][64];
    wait_cycles(2);
    map_start = 1'b1;
    for (int k = 0; k < map_total; k++) begin
      s_map_tvalid = 1'b1;
      s_map_tdata  = map_words[k][63:0];
      s_map_tlast  = map_words[k][64];
      cycles = 0;
      do begin
        wait_cycles(1);
        map_start = 1'b0;
        cycles++;
        if (cycles > 100) begin
          $fatal(1, "map word %0d not taken", k);
        end
      end while (!map_taken);
      s_map_tvalid = 1'b0;
      if (map_gap > 0 && (k % 7) == 3) begin
        wait_cycles(map_gap);
      end
    end
    s_map_tvalid = 1'b0;
    s_map_tlast  = 1'b0;
    cycles = 0;
    while (!map_done) begin
      wait_cycles(1);
      cycles++;
      if (cycles > 100) begin
        $fatal(1, "no map_done");
      end
    end
    wait_cycles(3);
    $fwrite(log_file, "map %0d %0d\n", map_count, map_dropped);
  endtask

  initial begin
    int cycles;

    if (!$value$plusargs("dir=%s", folder)) begin
      $fatal(1, "no +dir given");
    end
    if (!$value$plusargs("map_gap=%d", map_gap)) begin
      map_gap = 0;
    end
    if (!$value$plusargs("abort_at=%d", abort_at)) begin
      abort_at = 0;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    $readmemh({folder, "/setup.hex"}, setup);
    feature_total = int'(setup[15]);
    map_total     = int'(setup[16]);
    if (feature_total > 0) begin
      $readmemh({folder, "/features.hex"}, features);
    end
    $readmemh({folder, "/map.hex"}, map_words);

    cfg_voxel_shift = setup[0][3:0];
    for (int k = 0; k < 9; k++) begin
      cfg_pose_r[k] = setup[1 + k][15:0];
    end
    for (int k = 0; k < 3; k++) begin
      cfg_pose_t[k] = setup[10 + k][15:0];
    end
    cfg_max_dist2 = setup[13][23:0];
    feat_count    = setup[15][10:0];

    log_file = $fopen({folder, "/rtl.txt"}, "w");

    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);

    // Feature store
    for (int k = 0; k < feature_total; k++) begin
      feature_valid = 1'b1;
      feature_data  = features[k];
      feature_index = 10'(k);
      wait_cycles(1);
    end
    feature_valid = 1'b0;
    sweep_end     = 1'b1;
    wait_cycles(1);
    sweep_end     = 1'b0;
    wait_cycles(2);

    // Map fill
    map_fill();

    // A core reset part way through a first pass, after which the map is
    // filled again, since the reset clears the bucket counts
    if (reset_at > 0) begin
      match_start = 1'b1;
      wait_cycles(1);
      match_start = 1'b0;
      wait_cycles(reset_at);
      rst_n = 1'b0;
      wait_cycles(3);
      rst_n = 1'b1;
      wait_cycles(2);
      $fwrite(log_file, "abort\n");
      map_fill();
    end

    // A pass cancelled part way, as by a lite reset, before the compared one
    if (abort_at > 0) begin
      match_start = 1'b1;
      wait_cycles(1);
      match_start = 1'b0;
      wait_cycles(abort_at);
      match_abort = 1'b1;
      wait_cycles(1);
      match_abort = 1'b0;
      wait_cycles(20);
      $fwrite(log_file, "abort\n");
    end

    // Match pass
    match_start = 1'b1;
    wait_cycles(1);
    match_start = 1'b0;
    wait_cycles(1);
    cycles = 0;
    while (in_pass) begin
      wait_cycles(1);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "no match_done after %0d cycles", TIMEOUT);
      end
    end
    wait_cycles(1);
    $fwrite(log_file, "pass_cycles %0d\n", pass_cycles);
    $fwrite(log_file, "stall_cycles %0d\n", stall_cycles);
    $fwrite(log_file, "marks %0d %0d %0d %0d\n", first_read, last_fit, flushed, fit_idle);
    $fwrite(log_file, "counts %0d %0d\n", used_count, skipped_count);
    for (int k = 0; k < 21; k++) begin
      $fwrite(log_file, "jtj %0d %0d\n", k, $signed(jtj[k]));
    end
    for (int k = 0; k < 6; k++) begin
      $fwrite(log_file, "jtr %0d %0d\n", k, $signed(jtr[k]));
    end
    $fwrite(log_file, "end\n");
    $fclose(log_file);
    $finish;
  end

endmodule
