// ============================================================================
// lom_fit_tb.sv : fit and accumulator against the model's vectors
// ============================================================================

module lom_fit_tb #(
  parameter int LANES = 8
);

  localparam int ISSUE    = 32 / LANES;
  localparam int COPIES   = lom_pkg::STALL_COPIES;
  localparam int COMMANDS = 40000;
  localparam int PASSES   = 64;
  localparam int TIMEOUT  = 2000;

  localparam logic [3:0] OP_RECORD = 4'd1;
  localparam logic [3:0] OP_START  = 4'd2;
  localparam logic [3:0] OP_CHECK  = 4'd3;
  localparam logic [3:0] OP_ABORT  = 4'd4;
  localparam logic [3:0] OP_RESET  = 4'd5;
  localparam logic [3:0] OP_END    = 4'd15;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [COPIES-1:0]      match_stall_src;
  logic [COPIES-1:0]      outbuf_stall_src;
  logic                   fit_clear;
  logic                   sums_clear;
  logic [23:0]            cfg_max_dist2;
  logic                   fit_valid;
  logic                   fit_type;
  logic [2:0][15:0]       fit_q;
  logic [2:0][18:0]       fit_h;
  logic                   fit_enough;
  logic [4:0][2:0][15:0]  fit_points;
  logic [22:0]            fit_far_distance;
  logic                   row_valid;
  logic                   row_used;
  logic [5:0][15:0]       row_j;
  logic [15:0]            row_r;
  logic                   fit_busy;
  logic [20:0][47:0]      jtj;
  logic [5:0][47:0]       jtr;
  logic [10:0]            used_count;
  logic [10:0]            skipped_count;
  logic                   accumulator_busy;

  lom_fit #(
    .LANES (LANES)
  ) dut_fit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .clear            (fit_clear),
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
    .busy             (fit_busy)
  );

  lom_accumulator #(
    .LANES (LANES)
  ) dut_accumulator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .match_stall_src  (match_stall_src),
    .outbuf_stall_src (outbuf_stall_src),
    .clear            (sums_clear),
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
  // Clock, vectors and counters
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [511:0]  commands [COMMANDS];
  logic [1319:0] sums [PASSES];

  int unsigned stall_percent;
  int unsigned errors;
  int unsigned rows_compared;
  int unsigned rows_used;
  int unsigned records_sent;
  int unsigned passes_checked;
  int unsigned stall_cycles;
  bit          dropping;

  // Expected rows in the order of their records, with the cycle of each take
  logic [112:0] expected [$];
  longint       taken_at [$];
  longint       cycle;
  int unsigned  latency;
  int unsigned  in_flight;
  int unsigned  advances_since_take;

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR %0t: %s", $time, text);
    if (errors >= 10) begin
      $display("BENCH FAIL after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Stall, drawn every cycle
  // ==========================================================================

  always @(negedge clk) begin
    logic stall_now;
    logic from_lanes;
    stall_now        = $urandom_range(99) < stall_percent;
    from_lanes       = 1'($urandom);
    match_stall_src  <= {COPIES{stall_now & from_lanes}};
    outbuf_stall_src <= {COPIES{stall_now & ~from_lanes}};
  end

  // ==========================================================================
  // Row monitor
  // ==========================================================================

  logic held;

  assign held = match_stall_src[lom_pkg::REGION_EAST] | outbuf_stall_src[lom_pkg::REGION_EAST];

  always @(posedge clk) begin
    cycle++;
    if (rst_n && held) begin
      stall_cycles++;
    end
    if (rst_n && in_flight != 0 && !fit_busy) begin
      fail($sformatf("fit busy is low with %0d records in flight", in_flight));
    end
    if (rst_n && fit_valid && !held && !fit_clear) begin
      in_flight++;
      taken_at.push_back(cycle);
    end
    if (row_valid && rst_n) begin
      if (dropping) begin
        fail("row after the pipeline was emptied");
      end else if (expected.size() == 0) begin
        fail("row without a record");
      end else begin
        logic [112:0] want;
        want = expected.pop_front();
        in_flight--;
        if (cycle - taken_at[0] < longint'(latency)) begin
          latency = int'(cycle - taken_at[0]);
        end
        void'(taken_at.pop_front());
        rows_compared++;
        if (row_used !== want[112]) begin
          fail($sformatf("row %0d: used %b, model %b", rows_compared, row_used, want[112]));
        end else if (want[112]) begin
          rows_used++;
          if (row_j !== want[111:16] || row_r !== want[15:0]) begin
            fail($sformatf("row %0d: J %h r %h, model J %h r %h", rows_compared,
                           row_j, row_r, want[111:16], want[15:0]));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  task automatic idle_inputs();
    fit_valid        = 1'b0;
    fit_type         = 1'($urandom);
    fit_enough       = 1'($urandom);
    fit_q            = 48'({$urandom, $urandom});
    fit_h            = 57'({$urandom, $urandom});
    fit_points       = 240'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    fit_far_distance = 23'($urandom);
  endtask

  // Waits for a clock edge without a stall; the edge itself is consumed
  task automatic advance_edge();
    do begin
      @(posedge clk);
    end while (held);
  endtask

  task automatic send(input logic [511:0] word);
    int unsigned gap;
    gap = word[499] ? ISSUE - 1 : ISSUE + 32'(word[498:483]);
    while (advances_since_take < gap) begin
      advance_edge();
      advances_since_take++;
      @(negedge clk);
    end
    fit_valid        = 1'b1;
    fit_type         = word[369];
    fit_enough       = word[368];
    fit_q            = word[367:320];
    fit_h            = word[319:263];
    fit_points       = word[262:23];
    fit_far_distance = word[22:0];
    advance_edge();
    expected.push_back(word[482:370]);
    records_sent++;
    advances_since_take = 1;
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic drain();
    int unsigned cycles;
    cycles = 0;
    while (expected.size() != 0 || fit_busy || accumulator_busy) begin
      @(negedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("pipeline did not drain");
        return;
      end
    end
  endtask

  task automatic check_sums(input int unsigned index);
    logic [1319:0] want;
    want = sums[index];
    drain();
    for (int k = 0; k < 21; k++) begin
      if (jtj[k] !== want[48*k +: 48]) begin
        fail($sformatf("pass %0d JTJ[%0d] %h, model %h", index, k, jtj[k], want[48*k +: 48]));
      end
    end
    for (int k = 0; k < 6; k++) begin
      if (jtr[k] !== want[1008 + 48*k +: 48]) begin
        fail($sformatf("pass %0d JTR[%0d] %h, model %h", index, k, jtr[k], want[1008 + 48*k +: 48]));
      end
    end
    if (used_count !== want[1317:1307] || skipped_count !== want[1306:1296]) begin
      fail($sformatf("pass %0d USED %0d SKIPPED %0d, model %0d %0d", index, used_count,
                     skipped_count, want[1317:1307], want[1306:1296]));
    end
    passes_checked++;
  endtask

  // Empties the fit while rows may be in flight: rows out before the clear
  // were compared, later ones must never appear
  task automatic interrupt(input logic [3:0] op, input int unsigned delay);
    repeat (delay) @(negedge clk);
    if (op == OP_ABORT) begin
      fit_clear = 1'b1;
    end else begin
      rst_n = 1'b0;
    end
    @(posedge clk);
    #1;
    dropping = 1'b1;
    expected.delete();
    taken_at.delete();
    in_flight = 0;
    @(negedge clk);
    fit_clear = 1'b0;
    rst_n     = 1'b1;
    repeat (TIMEOUT / 10) @(negedge clk);
    if (fit_busy) begin
      fail("fit busy after it was emptied");
    end
    dropping = 1'b0;
  endtask

  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("BENCH FAIL: no +vectors=FOLDER");
      $fatal(1, "no vectors");
    end
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/sums.hex"}, sums);

    errors              = 0;
    rows_compared       = 0;
    rows_used           = 0;
    records_sent        = 0;
    passes_checked      = 0;
    stall_cycles        = 0;
    stall_percent       = 0;
    cycle               = 0;
    latency             = 1000000;
    dropping            = 1'b0;
    in_flight           = 0;
    advances_since_take = ISSUE;
    scan_en             = 1'b0;
    fit_clear           = 1'b0;
    sums_clear          = 1'b0;
    cfg_max_dist2       = '0;
    rst_n               = 1'b0;
    idle_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int pc = 0; pc < COMMANDS; pc++) begin
      logic [511:0] word;
      word = commands[pc];
      if ($isunknown(word[511:508])) begin
        fail($sformatf("command %0d is unknown: vectors end without END", pc));
        break;
      end
      if (word[511:508] == OP_END) begin
        break;
      end
      case (word[511:508])
        OP_START: begin
          drain();
          stall_percent  = 32'(word[31:24]);
          cfg_max_dist2  = word[23:0];
          fit_clear      = 1'b1;
          sums_clear     = 1'b1;
          @(negedge clk);
          fit_clear      = 1'b0;
          sums_clear     = 1'b0;
          cfg_max_dist2  = 24'($urandom);
          advances_since_take = ISSUE;
        end
        OP_RECORD: send(word);
        OP_CHECK:  check_sums(32'(word[15:0]));
        OP_ABORT,
        OP_RESET:  interrupt(word[511:508], 32'(word[15:0]));
        default:   fail($sformatf("command %0d has op %0d", pc, word[511:508]));
      endcase
    end

    drain();
    $display("FIGURE fit_records %0d", records_sent);
    $display("FIGURE fit_rows_compared %0d", rows_compared);
    $display("FIGURE fit_rows_used %0d", rows_used);
    $display("FIGURE fit_passes_checked %0d", passes_checked);
    $display("FIGURE fit_stall_cycles %0d", stall_cycles);
    $display("FIGURE fit_latency_cycles %0d", latency);
    if (errors == 0 && passes_checked != 0 && rows_compared != 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "mismatch");
    end
    $finish;
  end

endmodule
