// ============================================================================
// yangqin_lom_tb.sv : self-checking top-level testbench
// ============================================================================

module yangqin_lom_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lom_tb_pkg::*;

  localparam int     MAX_POINTS     = 16384;
  localparam int     MAX_MAP        = 4096;
  localparam int     MAX_FEATURES   = 1024;
  localparam int     REG_WRITES     = 19;
  localparam int     RESULT_READS   = 59;
  localparam int     LANES          = 8;
  localparam int     PASS_MARGIN    = 96;
  localparam int     IRQ_MARGIN     = 20;
  localparam longint WATCHDOG_EDGES = 400000;

  localparam int     ORDER_SAME     = 0;
  localparam int     ORDER_AW_FIRST = 1;
  localparam int     ORDER_W_FIRST  = 2;

  localparam int     READY_ALWAYS   = 0;
  localparam int     READY_RANDOM   = 1;
  localparam int     READY_BURSTS   = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  logic   clk;
  logic   lite_clk;
  logic   sample_clk;
  logic   lite_sample_clk;
  longint edge_count;

  // lite_clk rises on every second clk edge. The sampling clocks rise a
  // quarter period before each edge, and the testbench drives its inputs
  // at the falling edge of clk, so nothing it does meets a rising edge.
  initial begin
    period_ns = 0.888888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk             = 1'b0;
    lite_clk        = 1'b0;
    sample_clk      = 1'b0;
    lite_sample_clk = 1'b0;
    edge_count      = 0;
    #(period_ns);
    forever begin
      sample_clk      = 1'b0;
      lite_sample_clk = 1'b0;
      clk             = 1'b1;
      lite_clk        = ~lite_clk;
      edge_count++;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      sample_clk      = 1'b1;
      lite_sample_clk = ~lite_clk;
      #(period_ns / 4.0);
    end
  end

  task automatic core_drive();
    @(negedge clk);
  endtask

  task automatic core_sample();
    @(posedge sample_clk);
  endtask

  task automatic lite_drive();
    do begin
      @(negedge clk);
    end while (lite_clk !== 1'b1);
  endtask

  task automatic lite_sample();
    @(posedge lite_sample_clk);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_n;
  logic        lite_rst_n;

  logic        s_pt_tvalid;
  logic        s_pt_tready;
  logic [63:0] s_pt_tdata;
  logic        s_pt_tlast;
  logic        s_map_tvalid;
  logic        s_map_tready;
  logic [63:0] s_map_tdata;
  logic        s_map_tlast;
  logic        m_feat_tvalid;
  logic        m_feat_tready;
  logic [63:0] m_feat_tdata;
  logic        m_feat_tlast;

  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        irq;

  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  yangqin_lom dut (
    .clk            (clk),
    .lite_clk       (lite_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_pt_tvalid    (s_pt_tvalid),
    .s_pt_tready    (s_pt_tready),
    .s_pt_tdata     (s_pt_tdata),
    .s_pt_tlast     (s_pt_tlast),
    .s_map_tvalid   (s_map_tvalid),
    .s_map_tready   (s_map_tready),
    .s_map_tdata    (s_map_tdata),
    .s_map_tlast    (s_map_tlast),
    .m_feat_tvalid  (m_feat_tvalid),
    .m_feat_tready  (m_feat_tready),
    .m_feat_tdata   (m_feat_tdata),
    .m_feat_tlast   (m_feat_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int protocol_errors;

  lom_protocol_checker u_checker (
    .sample_clk     (sample_clk),
    .lite_sample    (lite_sample_clk),
    .rst_n          (rst_n),
    .lite_rst_n     (lite_rst_n),
    .s_pt_tvalid    (s_pt_tvalid),
    .s_pt_tready    (s_pt_tready),
    .s_pt_tdata     (s_pt_tdata),
    .s_pt_tlast     (s_pt_tlast),
    .s_map_tvalid   (s_map_tvalid),
    .s_map_tready   (s_map_tready),
    .s_map_tdata    (s_map_tdata),
    .s_map_tlast    (s_map_tlast),
    .m_feat_tvalid  (m_feat_tvalid),
    .m_feat_tready  (m_feat_tready),
    .m_feat_tdata   (m_feat_tdata),
    .m_feat_tlast   (m_feat_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .errors         (protocol_errors)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  string test_name;
  int    errors;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s edge %0d: %s", test_name, edge_count, what);
    end
  endfunction

  function automatic void expect_word(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, wanted));
    end
  endfunction

  task automatic finish_run();
    int total;
    total = errors + protocol_errors;
    if (total == 0) begin
      $display("RESULT %s PASS", test_name);
      $display("BENCH PASS");
    end else begin
      $display("RESULT %s FAIL: %0d check errors, %0d protocol errors", test_name, errors, protocol_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (edge_count >= WATCHDOG_EDGES);
    $display("ERROR %s: watchdog after %0d clk cycles", test_name, edge_count);
    $display("RESULT %s FAIL: watchdog", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [31:0] random_state;

  function automatic int random_below(input int limit);
    random_state = next_random(random_state);
    return int'(random_state % 32'(limit));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [64:0] point_words   [MAX_POINTS];
  logic [64:0] map_words     [MAX_MAP];
  logic [64:0] feature_words [MAX_FEATURES];
  logic [43:0] reg_writes    [REG_WRITES];
  logic [43:0] result_reads  [RESULT_READS];
  logic [31:0] case_counts   [8];
  string       case_name;

  int point_count;
  int map_count;
  int feature_count;
  int slot_sum;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_counts[index]) case_counts[index] = 'x;
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "regs.hex"}, reg_writes);
    $readmemh({folder, "points.hex"}, point_words);
    $readmemh({folder, "map.hex"}, map_words);
    $readmemh({folder, "features.hex"}, feature_words);
    $readmemh({folder, "results.hex"}, result_reads);
    if ($isunknown(case_counts[7]) || case_counts[0] != REG_WRITES || case_counts[4] != RESULT_READS
        || case_counts[1] == 0 || case_counts[1] > MAX_POINTS || case_counts[2] > MAX_MAP
        || case_counts[3] > MAX_FEATURES) begin
      fail($sformatf("case %s could not be read from %s", name, folder));
      finish_run();
    end
    point_count   = int'(case_counts[1]);
    map_count     = int'(case_counts[2]);
    feature_count = int'(case_counts[3]);
    slot_sum      = int'(LANES == 8 ? case_counts[6] : case_counts[5]);
  endtask

  // ==========================================================================
  // Stream state
  // ==========================================================================

  bit     stream_abort;
  int     point_gap_percent;
  int     map_gap_percent;
  int     points_sent;
  bit     points_done;
  bit     points_closed;
  int     map_sent;
  bit     map_done;
  bit     map_closed;

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int     axi_gap_percent;
  int     write_order;
  longint write_done_edge;
  longint read_accept_edge;
  logic [31:0] last_pass_cycles;
  bit     reset_after_write_accept;

  task automatic axi_idle();
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = -1);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_hit;
    bit w_hit;
    bit b_hit;
    int lite_cycles;
    int use_order;
    use_order   = order < 0 ? write_order : order;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    b_done      = 1'b0;
    lite_cycles = 0;
    lite_drive();
    s_axil_awaddr = address;
    s_axil_wdata  = data;
    s_axil_wstrb  = strobe;
    while (!b_done) begin
      if (!aw_done && !s_axil_awvalid) begin
        s_axil_awvalid = (use_order != ORDER_W_FIRST || w_done) && !random_percent(axi_gap_percent);
      end
      if (!w_done && !s_axil_wvalid) begin
        s_axil_wvalid = (use_order != ORDER_AW_FIRST || aw_done) && !random_percent(axi_gap_percent);
      end
      s_axil_bready = (aw_done && w_done) && !random_percent(axi_gap_percent);
      lite_sample();
      aw_hit = s_axil_awvalid && s_axil_awready === 1'b1;
      w_hit  = s_axil_wvalid && s_axil_wready === 1'b1;
      b_hit  = s_axil_bready && s_axil_bvalid === 1'b1;
      lite_drive();
      // Once taken, the address and data lines are changed, as a host may,
      // so that a write that reads them late goes to the wrong place
      if (aw_hit) begin
        aw_done        = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = ~address;
      end
      if (w_hit) begin
        w_done        = 1'b1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = ~data;
        s_axil_wstrb  = ~strobe;
      end
      if ((aw_hit || w_hit) && aw_done && w_done) begin
        write_done_edge = edge_count;
        if (reset_after_write_accept) begin
          rst_n = 1'b0;
          reset_after_write_accept = 1'b0;
        end
      end
      if (b_hit) begin
        b_done = 1'b1;
      end
      lite_cycles++;
      if (lite_cycles > 4000) begin
        fail($sformatf("write of 0x%08h to %s was not completed (AW %0b W %0b)",
                       data, register_name(address), aw_done, w_done));
        finish_run();
      end
    end
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit ar_done;
    bit r_done;
    int lite_cycles;
    ar_done     = 1'b0;
    r_done      = 1'b0;
    lite_cycles = 0;
    lite_drive();
    s_axil_araddr = address;
    while (!r_done) begin
      if (ar_done) begin
        s_axil_araddr = ~address;
      end
      if (!ar_done && !s_axil_arvalid) begin
        s_axil_arvalid = !random_percent(axi_gap_percent);
      end
      s_axil_rready = ar_done && !random_percent(axi_gap_percent);
      lite_sample();
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        ar_done          = 1'b1;
        read_accept_edge = edge_count + 1;
      end
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        r_done = 1'b1;
        data   = s_axil_rdata;
      end
      lite_drive();
      if (ar_done) begin
        s_axil_arvalid = 1'b0;
      end
      lite_cycles++;
      if (lite_cycles > 4000) begin
        fail($sformatf("read of %s was not completed (AR %0b)", register_name(address), ar_done));
        finish_run();
      end
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    axi_read(address, data);
    expect_word(register_name(address), data, wanted);
  endtask

  // ERROR and the done bits cross from the core, so a value is polled for
  task automatic poll_irq_status(input logic [31:0] wanted, input string why);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      axi_read(REG_IRQ_STATUS, status);
      reads++;
    end while (status !== wanted && reads < 6);
    expect_word({"IRQ_STATUS ", why}, status, wanted);
  endtask

  bit irq_seen;

  always @(posedge lite_sample_clk) begin
    if (irq === 1'b1) begin
      irq_seen = 1'b1;
    end
  end

  // Poll IRQ_STATUS until every bit of want has been seen, clearing each.
  // Bits outside want and allowed are errors.
  task automatic wait_events(input logic [3:0] want, input logic [3:0] allowed, input int timeout_lite);
    logic [31:0] status;
    logic [3:0]  seen;
    longint      start;
    seen  = '0;
    start = edge_count;
    while ((seen & want) != want) begin
      axi_read(REG_IRQ_STATUS, status);
      if ((status[3:0] & ~(want | allowed)) != 0) begin
        fail($sformatf("IRQ_STATUS 0x%h while waiting for 0x%h", status[3:0], want));
        axi_write(REG_IRQ_STATUS, {28'd0, status[3:0] & ~(want | allowed)});
      end
      if ((status[3:0] & (want | allowed)) != 0) begin
        seen |= status[3:0];
        axi_write(REG_IRQ_STATUS, {28'd0, status[3:0] & (want | allowed)});
      end
      if (edge_count - start > 2 * longint'(timeout_lite)) begin
        fail($sformatf("IRQ_STATUS events 0x%h not raised within %0d lite cycles (seen 0x%h, %0d of %0d points, %0d of %0d map words taken)",
                       want, timeout_lite, seen, points_sent, point_count, map_sent, map_count));
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================


  task automatic drive_points();
    bit taken;
    taken       = 1'b0;
    points_sent = 0;
    points_done = 1'b0;
    core_drive();
    while (points_sent < point_count && !stream_abort) begin
      if (!s_pt_tvalid || taken) begin
        {s_pt_tlast, s_pt_tdata} = point_words[points_sent];
        s_pt_tvalid = !random_percent(point_gap_percent);
      end
      core_sample();
      taken = s_pt_tvalid && s_pt_tready === 1'b1;
      if (taken) begin
        points_sent++;
      end
      core_drive();
      points_closed = points_sent == point_count;
    end
    s_pt_tvalid = 1'b0;
    s_pt_tlast  = 1'b0;
    points_done = points_sent == point_count;
  endtask

  task automatic drive_map();
    bit taken;
    taken    = 1'b0;
    map_sent = 0;
    map_done = 1'b0;
    core_drive();
    while (map_sent < map_count && !stream_abort) begin
      if (!s_map_tvalid || taken) begin
        {s_map_tlast, s_map_tdata} = map_words[map_sent];
        s_map_tvalid = !random_percent(map_gap_percent);
      end
      core_sample();
      taken = s_map_tvalid && s_map_tready === 1'b1;
      if (taken) begin
        map_sent++;
      end
      core_drive();
      map_closed = map_sent == map_count;
    end
    s_map_tvalid = 1'b0;
    s_map_tlast  = 1'b0;
    map_done = map_sent == map_count;
  endtask

  // s_pt_tready is low from the sweep's last point to the next SEL_START,
  // and s_map_tready from the map's last word to the next MAP_START.
  always @(posedge sample_clk) begin
    if (rst_n === 1'b1 && points_closed && s_pt_tready !== 1'b0) begin
      fail($sformatf("s_pt_tready %b after the sweep's last point", s_pt_tready));
    end
    if (rst_n === 1'b1 && map_closed && s_map_tready !== 1'b0) begin
      fail($sformatf("s_map_tready %b after the map's last word", s_map_tready));
    end
  end

  // ==========================================================================
  // Feature stream monitor
  // ==========================================================================

  bit     monitor_on;
  int     ready_mode;
  int     ready_percent;
  bit     feat_hold;
  int     features_seen;

  function automatic bit ready_decision();
    if (feat_hold) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return !random_percent(ready_percent);
      READY_BURSTS: return (edge_count % 260) >= 200 || (edge_count % 37) == 5;
      default:      return 1'b1;
    endcase
  endfunction

  task automatic monitor_features();
    logic [64:0] seen;
    features_seen = 0;
    core_drive();
    while (monitor_on) begin
      m_feat_tready = ready_decision();
      core_sample();
      if (rst_n === 1'b1 && m_feat_tvalid === 1'b1) begin
        seen = {m_feat_tlast, m_feat_tdata};
        if (features_seen >= feature_count) begin
          if (m_feat_tready) begin
            fail($sformatf("extra feature word %h last %b after %0d features", seen[63:0], seen[64], feature_count));
            features_seen++;
          end
        end else begin
          if (features_seen == feature_count - 1 && !points_done) begin
            fail($sformatf("feature %0d, the sweep's last, offered before the sweep's last point was taken", features_seen));
          end
          if (m_feat_tready) begin
            if (seen !== feature_words[features_seen]) begin
              fail($sformatf("feature %0d is %h last %b, expected %h last %b", features_seen,
                             seen[63:0], seen[64], feature_words[features_seen][63:0],
                             feature_words[features_seen][64]));
            end
            features_seen++;
          end
        end
      end
      core_drive();
    end
    m_feat_tready = 1'b1;
  endtask

  task automatic start_monitor();
    monitor_on = 1'b1;
    fork
      monitor_features();
    join_none
  endtask

  task automatic stop_monitor();
    monitor_on = 1'b0;
    core_drive();
    core_drive();
  endtask

  task automatic wait_features(input int timeout_edges);
    longint start;
    start = edge_count;
    while (features_seen < feature_count) begin
      core_drive();
      if (edge_count - start > longint'(timeout_edges)) begin
        fail($sformatf("only %0d of %0d features left on m_feat_", features_seen, feature_count));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_all();
    stream_abort = 1'b1;
    lite_drive();
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    repeat (8) lite_drive();
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    stream_abort = 1'b0;
    repeat (2) lite_drive();
  endtask

  // ==========================================================================
  // Phases of a case
  // ==========================================================================

  task automatic write_case_registers();
    for (int index = 0; index < REG_WRITES; index++) begin
      axi_write(reg_writes[index][43:32], reg_writes[index][31:0]);
    end
  endtask

  task automatic start_selection();
    points_closed = 1'b0;
    points_done   = 1'b0;
    axi_write(REG_CTRL, SEL_START);
    fork
      drive_points();
    join_none
  endtask

  task automatic start_map();
    map_closed = 1'b0;
    axi_write(REG_CTRL, MAP_START);
    fork
      drive_map();
    join_none
  endtask

  task automatic check_selection();
    wait_features(8 * point_count + 4000);
    read_expect(REG_FEAT_COUNT, case_counts[7]);
  endtask

  // Match pass timed against the interrupt. PASS_CYCLES lies within the
  // datasheet's margin over the model's slot sum, and within IRQ_MARGIN
  // below the clk cycles from the accepted start to the rise of irq.
  task automatic run_match(input bit figure, input bit check_slots = 1'b1);
    logic [31:0] cycles;
    logic [31:0] feat_total;
    longint      start;
    longint      irq_edge;
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'h4);
    axi_write(REG_CTRL, MATCH_START);
    start    = write_done_edge;
    irq_edge = -1;
    while (irq_edge < 0) begin
      lite_sample();
      if (irq === 1'b1) begin
        irq_edge = edge_count;
      end else if (edge_count - start > longint'(4 * slot_sum + 4000)) begin
        fail("irq did not rise for MATCH_DONE");
        finish_run();
      end
    end
    wait_events(4'b0100, 4'b0000, 1000);
    axi_write(REG_IRQ_ENABLE, 32'hF);
    axi_read(REG_PASS_CYCLES, cycles);
    if (check_slots && (longint'(cycles) < longint'(slot_sum) || longint'(cycles) > longint'(slot_sum + PASS_MARGIN))) begin
      fail($sformatf("PASS_CYCLES %0d outside [%0d, %0d]", cycles, slot_sum, slot_sum + PASS_MARGIN));
    end
    if (longint'(cycles) > irq_edge - start || irq_edge - start - longint'(cycles) > IRQ_MARGIN) begin
      fail($sformatf("PASS_CYCLES %0d against %0d clk cycles from start to irq", cycles, irq_edge - start));
    end
    last_pass_cycles = cycles;
    if (check_slots) begin
      $display("INFO %s %s: PASS_CYCLES %0d, slot sum %0d, start to irq %0d", test_name, case_name,
               cycles, slot_sum, irq_edge - start);
    end
    if (figure) begin
      axi_read(REG_FEAT_COUNT, feat_total);
      if (feat_total == 0) begin
        fail("FEAT_COUNT 0 on the workload");
      end else begin
        $display("FIGURE cycles_per_feature %0.3f", real'(cycles) / real'(feat_total));
      end
    end
  endtask

  task automatic check_results();
    logic [31:0] data;
    for (int index = 0; index < RESULT_READS; index++) begin
      axi_read(result_reads[index][43:32], data);
      expect_word({case_name, " ", register_name(result_reads[index][43:32])}, data, result_reads[index][31:0]);
    end
    read_expect(REG_STATUS, 32'h0);
  endtask

  // One case from configuration to results
  task automatic play_case(input string name, input bit figure = 1'b0);
    load_case(name);
    play_loaded(figure);
  endtask

  task automatic play_loaded(input bit figure = 1'b0);
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);

    start_monitor();
    start_selection();
    wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();

    start_map();
    wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);

    run_match(figure);
    check_results();
    $display("INFO %s: case %s done, %0d features", test_name, case_name, features_seen);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    play_case("workload", 1'b1);
  endtask

  task automatic test_select();
    play_case("sel_edges");
    play_case("sel_none");
    play_case("sel_lines3");
    play_case("sel_lines5");
  endtask

  // The map streams in while the feature stream is held, so the output
  // buffer reaches its stall level and selection stops. Map fill must
  // still complete, and selection must finish once the stream drains.
  task automatic test_map_full();
    logic [31:0] status;
    load_case("map_full");
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);

    feat_hold = 1'b1;
    start_monitor();
    start_selection();
    start_map();
    wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);
    if (points_sent >= point_count) begin
      fail($sformatf("all %0d points taken while m_feat_tready was low", point_count));
    end
    axi_read(REG_STATUS, status);
    if (status[SEL_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h: selection not busy while the feature stream is held", status));
    end
    $display("INFO %s: map filled with %0d of %0d points taken and the feature stream held",
             test_name, points_sent, point_count);

    feat_hold = 1'b0;
    wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();

    run_match(1'b0);
    check_results();
  endtask

  task automatic test_dense();
    ready_mode = READY_BURSTS;
    play_case("dense");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic test_collide();
    play_case("collide");
    play_case("unit_ties");
  endtask

  task automatic test_backpressure(input int seed);
    random_state      = 32'h9E37_79B9 ^ 32'(seed);
    axi_gap_percent   = 30;
    point_gap_percent = 25;
    map_gap_percent   = 35;
    ready_mode        = READY_RANDOM;
    ready_percent     = seed == 1 ? 40 : 70;
    write_order       = ORDER_SAME;
    play_case("random_small");
    write_order       = ORDER_W_FIRST;
    play_case("collide");
  endtask

  // The identity pose maps a feature to itself, so scaling x, y and z of
  // every point and map word by 2^k and raising VOXEL_SHIFT by k keeps
  // every voxel, bucket, usable point and distance order. Selection reads
  // only the range, so the features scale with the points. USED, SKIPPED,
  // MAP_COUNT, MAP_DROPPED and PASS_CYCLES must not change with the shift.
  // The map is the sweep's own features, each with six neighbours one unit
  // away, so that points are usable down to VOXEL_SHIFT 2.
  task automatic test_voxel();
    localparam logic [11:0] COUNTERS [5] = '{REG_MAP_COUNT, REG_MAP_DROPPED, REG_USED, REG_SKIPPED, REG_PASS_CYCLES};
    localparam int          NEIGHBOURS = 6;
    logic [64:0] base_points   [MAX_POINTS];
    logic [64:0] base_map      [MAX_MAP];
    logic [64:0] base_features [MAX_FEATURES];
    logic [64:0] word;
    logic [31:0] reference [5];
    logic [31:0] measured [5];
    int          scale;

    load_case("dense");
    base_points   = point_words;
    base_features = feature_words;
    map_count     = feature_count * NEIGHBOURS;
    for (int index = 0; index < feature_count; index++) begin
      for (int neighbour = 0; neighbour < NEIGHBOURS; neighbour++) begin
        word = {1'b0, base_features[index][63:0]};
        for (int axis = 0; axis < 3; axis++) begin
          word[16 * axis +: 16] = base_features[index][16 * axis +: 16] + 16'(neighbour_offset(neighbour, axis));
        end
        base_map[index * NEIGHBOURS + neighbour] = word;
      end
    end
    base_map[map_count - 1][64] = 1'b1;

    write_case_registers();
    for (int index = 0; index < 9; index++) begin
      axi_write(REG_POSE_R0 + 12'(4 * index), index % 4 == 0 ? 32'd16384 : 32'd0);
    end
    for (int index = 0; index < 3; index++) begin
      axi_write(REG_POSE_T0 + 12'(4 * index), 32'd0);
    end
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);

    for (int shift = 5; shift >= 2; shift--) begin
      scale = 1 << (shift - 2);
      for (int index = 0; index < point_count; index++) begin
        point_words[index] = scaled_word(base_points[index], scale);
      end
      for (int index = 0; index < map_count; index++) begin
        map_words[index] = scaled_word(base_map[index], scale);
      end
      for (int index = 0; index < feature_count; index++) begin
        feature_words[index] = scaled_word(base_features[index], scale);
      end
      axi_write(REG_VOXEL_SHIFT, 32'(shift));
      axi_write(REG_MAX_DIST2, 32'(600 * scale * scale));

      start_monitor();
      start_selection();
      wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
      check_selection();
      stop_monitor();
      start_map();
      wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);
      run_match(1'b0, 1'b0);

      for (int index = 0; index < 5; index++) begin
        axi_read(COUNTERS[index], measured[index]);
        if (shift == 5) begin
          reference[index] = measured[index];
        end else begin
          expect_word($sformatf("%s at VOXEL_SHIFT %0d, coordinates times %0d", register_name(COUNTERS[index]),
                                shift, scale), measured[index], reference[index]);
        end
      end
      $display("INFO %s: VOXEL_SHIFT %0d, coordinates times %0d: MAP_COUNT %0d MAP_DROPPED %0d USED %0d SKIPPED %0d PASS_CYCLES %0d",
               test_name, shift, scale, measured[0], measured[1], measured[2], measured[3], measured[4]);
    end
    if (reference[2] == 0) begin
      fail("no feature was fitted, so the shift series judged no usable point");
    end
  endtask

  // Offsets (x, y, z) of the six map neighbours of a feature
  function automatic int neighbour_offset(input int neighbour, input int axis);
    case (neighbour)
      0:       return axis == 0 ? 1 : 0;
      1:       return axis == 1 ? 1 : 0;
      2:       return axis == 2 ? 1 : 0;
      3:       return axis == 0 ? -1 : 0;
      4:       return axis == 0 ? 0 : (axis == 1 ? -1 : 1);
      default: return axis == 2 ? -1 : 1;
    endcase
  endfunction

  function automatic logic [64:0] scaled_word(input logic [64:0] word, input int scale);
    logic [64:0] result;
    result = word;
    for (int axis = 0; axis < 3; axis++) begin
      result[16 * axis +: 16] = 16'(int'($signed(word[16 * axis +: 16])) * scale);
    end
    return result;
  endfunction

  // Negated points, complemented map words and a translation of -t - 1
  // turn every voxel into its complement, bank b into bank 7 - b and every
  // bucket into its complement, while rounding is symmetric. The loaded
  // case then gives its own counts and sums, with JTJ(a,b) negated where
  // exactly one of a and b is below 3 and JTR(a) negated for a of 3 or more.
  task automatic mirror_case();
    logic signed [47:0] sum;
    int                 first;
    int                 second;
    int                 term;
    for (int index = 0; index < point_count; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        point_words[index][16 * axis +: 16] = -point_words[index][16 * axis +: 16];
      end
    end
    for (int index = 0; index < feature_count; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        feature_words[index][16 * axis +: 16] = -feature_words[index][16 * axis +: 16];
      end
    end
    for (int index = 0; index < map_count; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        map_words[index][16 * axis +: 16] = ~map_words[index][16 * axis +: 16];
      end
    end
    for (int index = 0; index < REG_WRITES; index++) begin
      if (reg_writes[index][43:32] >= REG_POSE_T0 && reg_writes[index][43:32] <= REG_POSE_T0 + 12'h8) begin
        reg_writes[index][31:0] = {16'd0, ~reg_writes[index][15:0]};
      end
    end

    // Sums 0 to 20 are JTJ in row order, 21 to 26 JTR
    term   = 0;
    first  = 0;
    second = 0;
    for (int index = 5; index < RESULT_READS; index += 2) begin
      sum = {result_reads[index + 1][15:0], result_reads[index][31:0]};
      if (term < 21 ? ((first < 3) != (second < 3)) : (term - 21 >= 3)) begin
        sum = -sum;
      end
      result_reads[index][31:0]     = sum[31:0];
      result_reads[index + 1][31:0] = {{16{sum[47]}}, sum[47:32]};
      term++;
      second++;
      if (second == 6) begin
        first++;
        second = first;
      end
    end
    case_name = {case_name, " mirrored"};
  endtask

  // JTJ(a,b) mirrors negated where exactly one of a and b is below 3, and
  // JTR(a) where a is 3 or more. Sums 0 to 20 are JTJ in row order.
  function automatic bit mirror_negates(input int term);
    int first;
    int second;
    if (term >= 21) begin
      return term - 21 >= 3;
    end
    first  = 0;
    second = 0;
    for (int index = 0; index < term; index++) begin
      second++;
      if (second == 6) begin
        first++;
        second = first;
      end
    end
    return (first < 3) != (second < 3);
  endfunction

  // Offsets of the translation (cm) for the pose sweep. At other offsets
  // near dense's own, ties in distance between banks pick other points once
  // mirrored, which the reference model shows, so those are left out.
  function automatic int pose_offset(input int pose, input int axis);
    int offsets [16][2] = '{'{0, -3}, '{2, -3}, '{3, -3}, '{-1, -2}, '{1, -2}, '{-2, -1}, '{1, -1}, '{-2, 0},
                            '{0, 0}, '{2, 0}, '{-2, 1}, '{1, 1}, '{-3, 2}, '{2, 2}, '{-1, 3}, '{3, 3}};
    return axis < 2 ? offsets[pose][axis] : 0;
  endfunction

  task automatic test_mirror();
    string names [3] = '{"workload", "sel_lines5", "random_small"};
    foreach (names[index]) begin
      load_case(names[index]);
      mirror_case();
      play_loaded();
    end
    test_mirror_poses();
  endtask

  // dense matched at 16 translations near its own, then mirrored at the
  // mirrored translations. The block is compared with itself under the sign
  // rule, which covers far more fits than the cases do.
  task automatic test_mirror_poses();
    localparam int POSES = 16;
    localparam int WORDS = RESULT_READS + 1;
    logic [31:0] record [POSES][WORDS];
    logic [31:0] data;
    logic [15:0] base_t [3];
    logic [15:0] moved;
    logic signed [47:0] sum;
    logic signed [47:0] wanted;
    logic [31:0] low;

    load_case("dense");
    for (int index = 0; index < REG_WRITES; index++) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (reg_writes[index][43:32] == REG_POSE_T0 + 12'(4 * axis)) begin
          base_t[axis] = reg_writes[index][15:0];
        end
      end
    end

    for (int mirrored = 0; mirrored < 2; mirrored++) begin
      if (mirrored == 1) begin
        mirror_case();
      end
      write_case_registers();
      axi_write(REG_IRQ_STATUS, 32'hF);
      axi_write(REG_IRQ_ENABLE, 32'hF);
      start_monitor();
      start_selection();
      wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
      check_selection();
      stop_monitor();
      start_map();
      wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);

      for (int pose = 0; pose < POSES; pose++) begin
        for (int axis = 0; axis < 3; axis++) begin
          moved = base_t[axis] + 16'(pose_offset(pose, axis));
          axi_write(REG_POSE_T0 + 12'(4 * axis), {16'd0, mirrored == 1 ? ~moved : moved});
        end
        axi_write(REG_CTRL, MATCH_START);
        wait_events(4'b0100, 4'b0000, 4 * slot_sum + 4000);
        for (int index = 0; index < WORDS; index++) begin
          axi_read(index < RESULT_READS ? result_reads[index][43:32] : REG_PASS_CYCLES, data);
          if (mirrored == 0) begin
            record[pose][index] = data;
          end else if (index < 5 || index == RESULT_READS) begin
            expect_word($sformatf("%s at mirrored pose %0d", index < 5 ? register_name(result_reads[index][43:32]) : "PASS_CYCLES",
                                  pose), data, record[pose][index]);
          end else if (index % 2 == 0) begin
            wanted = {record[pose][index][15:0], record[pose][index - 1]};
            if (mirror_negates((index - 5) / 2)) begin
              wanted = -wanted;
            end
            sum = {data[15:0], low};
            if (sum !== wanted) begin
              fail($sformatf("%s at mirrored pose %0d is %h, expected %h", register_name(result_reads[index - 1][43:32]),
                             pose, sum, wanted));
            end
          end else begin
            low = data;
          end
        end
      end
    end
    $display("INFO %s: dense matched at %0d translations and at their mirrors", test_name, POSES);
  endtask

  // Register file against the interface specification
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] stored [RW_COUNT];
    logic [11:0] address;
    logic [11:0] unmapped [8];

    // Reset values
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_STATUS, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'h0);
    for (int index = 0; index < RW_COUNT; index++) begin
      address = rw_address(index);
      stored[index] = rw_reset(address);
      read_expect(address, rw_readback(address, stored[index]));
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // Unmapped addresses
    unmapped = '{12'h030, 12'h03C, 12'h070, 12'h07C, 12'h098, 12'h0FC, 12'h1D8, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFF_FFFF);
      read_expect(unmapped[index], 32'h0);
    end

    // Read-write fields, all ones, all zeros and a pattern, in each write order
    for (int pass = 0; pass < 3; pass++) begin
      for (int index = 0; index < RW_COUNT; index++) begin
        address = rw_address(index);
        data = pass == 0 ? 32'hFFFF_FFFF : (pass == 1 ? 32'h0 : 32'h5A3C_96E1 ^ (32'(index) * 32'h0101_0101));
        // LINE_CAP never takes a value above 1,024
        if (address == REG_LINE_CAP && pass != 1) begin
          data = 32'h0000_0400 - 32'(pass);
        end
        axi_write(address, data, 4'hF, pass);
        stored[index] = rw_merge(address, stored[index], data, 4'hF);
      end
      for (int index = 0; index < RW_COUNT; index++) begin
        address = rw_address(index);
        read_expect(address, rw_readback(address, stored[index]));
      end
    end

    // Byte enables, one byte at a time
    for (int index = 0; index < RW_COUNT; index++) begin
      address = rw_address(index);
      if (address == REG_LINE_CAP) begin
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        data = 32'hC3A5_6987 + 32'(index * 4 + lane) * 32'h1111_1111;
        axi_write(address, data, 4'(1 << lane));
        stored[index] = rw_merge(address, stored[index], data, 4'(1 << lane));
        read_expect(address, rw_readback(address, stored[index]));
      end
      axi_write(address, 32'hFFFF_FFFF, 4'h0);
      read_expect(address, rw_readback(address, stored[index]));
    end

    // Clamped fields and sign extension
    for (int index = 0; index < RW_COUNT; index++) begin
      address = rw_address(index);
      if (address == REG_VOXEL_SHIFT) begin
        for (int value = 0; value < 16; value++) begin
          axi_write(address, 32'(value));
          read_expect(address, value < 2 ? 32'd2 : (value > 10 ? 32'd10 : 32'(value)));
        end
      end
      if (address == REG_LINES_PER_SWEEP) begin
        axi_write(address, 32'h0);
        read_expect(address, 32'd1);
        axi_write(address, 32'h1FF);
        read_expect(address, 32'hFF);
      end
      if (is_pose(address)) begin
        axi_write(address, 32'h0000_8001);
        read_expect(address, 32'hFFFF_8001);
        axi_write(address, 32'hFFFF_7FFF);
        read_expect(address, 32'h0000_7FFF);
      end
    end

    // Address bits 1:0 are ignored
    axi_write(REG_EDGE_THR | 12'h3, 32'h0000_1357);
    read_expect(REG_EDGE_THR | 12'h1, 32'h0000_1357);
    axi_write(REG_EDGE_THR, 32'h0000_0100);

    // Read-only registers ignore writes
    axi_write(REG_ID, 32'h0);
    read_expect(REG_ID, ID_VALUE);
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    read_expect(REG_STATUS, 32'h0);
    for (logic [11:0] result = REG_FEAT_COUNT; result <= REG_PASS_CYCLES; result += 12'h4) begin
      axi_write(result, 32'hFFFF_FFFF);
      read_expect(result, 32'h0);
    end
    axi_write(REG_JTJ0, 32'hFFFF_FFFF);
    axi_write(REG_JTR0 + 12'h4, 32'hFFFF_FFFF);
    read_expect(REG_JTJ0, 32'h0);
    read_expect(REG_JTR0 + 12'h4, 32'h0);

    // Write and read on one address in the same cycle return the old value
    same_cycle_read_write(REG_MAX_DIST2, 32'h0012_3456);
    same_cycle_read_write(REG_PLANE_THR, 32'h0000_00AB);

    test_regs_events();
    test_regs_pass();
  endtask

  // AW, W and AR all offered at one lite edge on one address
  task automatic same_cycle_read_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] seen;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    bit          b_done;
    bit          r_done;
    int          lite_cycles;
    axi_read(address, old_value);
    lite_drive();
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_araddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    lite_cycles = 0;
    while (!(b_done && r_done)) begin
      lite_sample();
      if (lite_cycles == 0 && !(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && s_axil_arready === 1'b1)) begin
        fail($sformatf("idle port did not take AW, W and AR together (awready %b wready %b arready %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
      aw_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      w_done  |= s_axil_wvalid && s_axil_wready === 1'b1;
      ar_done |= s_axil_arvalid && s_axil_arready === 1'b1;
      b_done  |= s_axil_bvalid === 1'b1;
      if (s_axil_rvalid === 1'b1 && !r_done) begin
        r_done = 1'b1;
        seen   = s_axil_rdata;
      end
      lite_drive();
      if (aw_done) s_axil_awvalid = 1'b0;
      if (w_done)  s_axil_wvalid  = 1'b0;
      if (ar_done) s_axil_arvalid = 1'b0;
      if (b_done)  s_axil_bready  = 1'b0;
      if (r_done)  s_axil_rready  = 1'b0;
      if (++lite_cycles > 100) begin
        fail("same-cycle read and write did not complete");
        finish_run();
      end
    end
    axi_idle();
    expect_word({register_name(address), " read with a write in the same cycle"}, seen, old_value);
    read_expect(address, rw_readback(address, rw_merge(address, 32'h0, data, 4'hF)));
  endtask

  // Refused starts, ERROR, irq and its enable, W1C with byte enables
  task automatic test_regs_events();
    logic [31:0] status;
    load_case("sel_none");
    write_case_registers();
    axi_write(REG_IRQ_ENABLE, 32'h0);
    axi_write(REG_IRQ_STATUS, 32'hF);

    // Several start bits: SEL and MAP start, MATCH is refused
    points_closed = 1'b0;
    points_done   = 1'b0;
    map_closed    = 1'b0;
    axi_write(REG_CTRL, 32'h7);
    poll_irq_status(32'h8, "after CTRL 0x7");
    axi_read(REG_STATUS, status);
    expect_word("STATUS after CTRL 0x7", status & 32'h107, 32'h3);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE 0");
    end

    // W1C leaves the bit on a write of 0 or with its byte disabled
    axi_write(REG_IRQ_STATUS, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'h8);
    axi_write(REG_IRQ_STATUS, 32'hF, 4'hE);
    read_expect(REG_IRQ_STATUS, 32'h8);

    // irq follows its enable
    axi_write(REG_IRQ_ENABLE, 32'h8);
    repeat (2) lite_sample();
    if (irq !== 1'b1) begin
      fail("irq low two lite cycles after ERROR was enabled");
    end
    axi_write(REG_IRQ_ENABLE, 32'h7);
    repeat (2) lite_sample();
    if (irq !== 1'b0) begin
      fail("irq high two lite cycles after ERROR was disabled");
    end
    axi_write(REG_IRQ_ENABLE, 32'hF);
    repeat (2) lite_sample();
    if (irq !== 1'b1) begin
      fail("irq low two lite cycles after every bit was enabled");
    end
    axi_write(REG_IRQ_STATUS, 32'h8, 4'h1);
    repeat (2) lite_sample();
    if (irq !== 1'b0) begin
      fail("irq high two lite cycles after ERROR was cleared");
    end
    read_expect(REG_IRQ_STATUS, 32'h0);

    // Starts against busy phases
    axi_write(REG_CTRL, SEL_START);
    poll_irq_status(32'h8, "after SEL_START during selection");
    axi_write(REG_IRQ_STATUS, 32'h8);
    axi_write(REG_CTRL, MAP_START);
    poll_irq_status(32'h8, "after MAP_START during map fill");
    axi_write(REG_IRQ_STATUS, 32'h8);
    axi_write(REG_CTRL, MATCH_START);
    poll_irq_status(32'h8, "after MATCH_START during selection");
    axi_write(REG_IRQ_STATUS, 32'h8);

    // Finish both phases
    start_monitor();
    points_closed = 1'b0;
    map_closed    = 1'b0;
    fork
      drive_points();
      drive_map();
    join_none
    wait_events(4'b0011, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();
    run_match(1'b0);
    check_results();
    test_clear_meets_event();
  endtask

  // A pass of the empty sweep is replayed with a write of 1 to MATCH_DONE
  // taken at each lite edge around the event. A write after the event
  // clears a bit that irq has already shown, and one before it is
  // overwritten by the event. Only a write that meets the event and wins
  // leaves neither the bit nor a pulse on irq.
  task automatic test_clear_meets_event();
    longint start;
    longint rise;
    longint target;
    logic [31:0] status;
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'h4);
    axi_write(REG_CTRL, MATCH_START);
    start = write_done_edge;
    while (irq !== 1'b1) begin
      lite_sample();
      if (edge_count - start > 4000) begin
        fail("irq did not rise for MATCH_DONE");
        finish_run();
      end
    end
    rise = edge_count - 1 - start;
    for (longint offset = rise - 8; offset <= rise + 2; offset += 2) begin
      axi_write(REG_IRQ_STATUS, 32'hF);
      axi_write(REG_CTRL, MATCH_START);
      start  = write_done_edge;
      target = start + offset;
      while (edge_count + 4 < target) begin
        lite_drive();
      end
      irq_seen = 1'b0;
      axi_write(REG_IRQ_STATUS, 32'h4);
      if (write_done_edge != target) begin
        fail($sformatf("IRQ_STATUS write taken at cycle %0d of the pass, wanted %0d", write_done_edge - start, offset));
      end
      repeat (6) lite_sample();
      axi_read(REG_IRQ_STATUS, status);
      if (status[MATCH_DONE] !== 1'b1 && !irq_seen) begin
        fail($sformatf("MATCH_DONE lost to a write of 1 taken at cycle %0d of the pass (irq rises at %0d)", offset, rise));
      end
    end
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);
  endtask

  // Reads and writes while a match pass runs. A pass replayed from the same
  // state repeats its timing exactly, so a low word read at a known cycle of
  // the first pass can be read again at that cycle of a second pass, and the
  // high word read after the second pass must be the one seen in the first.
  task automatic test_regs_pass();
    localparam logic [11:0] SUM = REG_JTJ0 + 12'd120;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] final_high;
    longint      start;
    longint      offsets [64];
    logic [31:0] highs [64];
    int          pairs;
    int          chosen;

    load_case("dense");
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);
    start_monitor();
    start_selection();
    axi_read(REG_STATUS, status);
    if (status[SEL_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h during selection", status));
    end
    wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();
    start_map();
    axi_read(REG_STATUS, status);
    if (status[MAP_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h during map fill", status));
    end
    wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);
    final_high = '0;
    for (int index = 0; index < RESULT_READS; index++) begin
      if (result_reads[index][43:32] == SUM + 12'h4) begin
        final_high = result_reads[index][31:0];
      end
    end

    // First pass, with pose and configuration writes that wait for the next start
    axi_write(REG_CTRL, MATCH_START);
    start = write_done_edge;
    axi_write(REG_POSE_T0, 32'h0000_0777);
    axi_write(REG_VOXEL_SHIFT, 32'd3);
    read_expect(REG_POSE_T0, 32'h0000_0777);
    axi_read(REG_STATUS, status);
    if (status[MATCH_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h during the match pass", status));
    end
    axi_write(REG_CTRL, SEL_START);
    pairs = 0;
    do begin
      axi_read(SUM, low);
      offsets[pairs] = read_accept_edge - start;
      axi_read(SUM + 12'h4, high);
      highs[pairs] = high;
      if (high[31:16] !== {16{high[15]}}) begin
        fail($sformatf("%s 0x%08h not sign-extended", register_name(SUM + 12'h4), high));
      end
      pairs++;
      axi_read(REG_STATUS, status);
    end while (status[MATCH_BUSY] === 1'b1 && pairs < 64);
    wait_events(4'b1100, 4'b0000, 4000);
    check_results();
    read_expect(REG_POSE_T0, 32'h0000_0777);
    read_expect(REG_VOXEL_SHIFT, 32'd3);

    // Second pass at the case's own pose
    chosen = -1;
    for (int index = 0; index < pairs; index++) begin
      if (chosen < 0 && highs[index] !== final_high) begin
        chosen = index;
      end
    end
    $display("INFO %s: %0d two-word reads of %s during the pass, pair %0d chosen", test_name, pairs,
             register_name(SUM), chosen);
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_CTRL, MATCH_START);
    start = write_done_edge;
    if (chosen < 0) begin
      fail($sformatf("no read of %s during the pass differed from its final value, so the latch was not judged",
                     register_name(SUM + 12'h4)));
    end else begin
      while (edge_count + 4 < start + offsets[chosen]) begin
        lite_drive();
      end
      axi_read(SUM, low);
      if (read_accept_edge != start + offsets[chosen]) begin
        fail($sformatf("low word read at cycle %0d of the pass, wanted %0d", read_accept_edge - start,
                       offsets[chosen]));
      end
    end
    // No other read may come between the two words, so the end of the pass
    // is taken from irq
    while (irq !== 1'b1) begin
      lite_sample();
      if (edge_count - start > 4 * longint'(slot_sum) + 4000) begin
        fail("irq did not rise for MATCH_DONE");
        finish_run();
      end
    end
    if (chosen >= 0) begin
      read_expect(SUM + 12'h4, highs[chosen]);
    end
    wait_events(4'b0100, 4'b0000, 4000);
    check_results();
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------

  // Hold one reset low for a few lite cycles with a read offered from the
  // second lite cycle of the reset on. A synchronous reset ends at the first
  // edge that samples it high, and the read must be taken no later than the
  // lite edge after that one, which is four clk edges after the release.
  task automatic pulse_reset(input bit core, input logic [11:0] address, output logic [31:0] data);
    longint release_edge;
    longint taken_edge;
    bit     taken;
    bit     returned;
    string  which;
    which = core ? "core" : "lite";
    if (core) begin
      stream_abort = 1'b1;
    end
    lite_drive();
    if (core) begin
      rst_n = 1'b0;
    end else begin
      lite_rst_n = 1'b0;
    end
    lite_drive();
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    repeat (3) lite_drive();
    rst_n        = 1'b1;
    lite_rst_n   = 1'b1;
    release_edge = edge_count;
    if (core) begin
      points_closed = 1'b1;
      map_closed    = 1'b1;
    end
    taken    = 1'b0;
    returned = 1'b0;
    while (!returned) begin
      s_axil_rready = taken;
      lite_sample();
      if (!taken && s_axil_arready === 1'b1) begin
        taken      = 1'b1;
        taken_edge = edge_count + 1;
      end
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        returned = 1'b1;
        data     = s_axil_rdata;
      end
      lite_drive();
      if (taken) begin
        s_axil_arvalid = 1'b0;
      end
      if (edge_count - release_edge > 200) begin
        fail($sformatf("read offered through a %s reset never completed", which));
        finish_run();
      end
    end
    s_axil_rready = 1'b0;
    stream_abort  = 1'b0;
    if (taken_edge > release_edge + 4) begin
      fail($sformatf("read offered through a %s reset taken %0d clk cycles after the release, expected at most 4",
                     which, taken_edge - release_edge));
    end
  endtask

  // irq must follow a set and enabled IRQ_STATUS bit within a few lite cycles
  task automatic expect_irq(input logic level, input string why);
    int lite_cycles;
    lite_cycles = 0;
    while (irq !== level && lite_cycles < 8) begin
      lite_sample();
      lite_cycles++;
    end
    if (irq !== level) begin
      fail($sformatf("irq %b, expected %b: %s", irq, level, why));
    end
  endtask

  task automatic check_core_cleared();
    logic [31:0] data;
    axi_read(REG_STATUS, data);
    expect_word("STATUS after core reset", data, 32'h0);
    for (logic [11:0] address = REG_FEAT_COUNT; address <= REG_PASS_CYCLES; address += 12'h4) begin
      read_expect(address, 32'h0);
    end
    for (logic [11:0] address = REG_JTJ0; address <= REG_SUMS_END; address += 12'h4) begin
      read_expect(address, 32'h0);
    end
    for (int index = 0; index < REG_WRITES; index++) begin
      read_expect(reg_writes[index][43:32],
                  rw_readback(reg_writes[index][43:32], reg_writes[index][31:0]));
    end
  endtask

  task automatic check_feature_stream_empty(input int cycles);
    m_feat_tready = 1'b1;
    repeat (cycles) begin
      core_sample();
      if (m_feat_tvalid !== 1'b0) begin
        fail($sformatf("m_feat_tvalid %b after core reset with no selection running", m_feat_tvalid));
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    load_case("sel_lines3");
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);

    // Reset in the middle of selection and map fill
    start_monitor();
    start_selection();
    wait (points_sent >= point_count / 4);
    start_map();
    wait (map_sent >= map_count / 3);
    if (points_sent >= point_count) begin
      fail("selection ended before the core reset");
    end
    monitor_on = 1'b0;
    pulse_reset(1'b1, REG_STATUS, data);
    expect_word("STATUS read in the first lite cycle after core reset", data & 32'h107, 32'h0);
    expect_irq(1'b1, "a core reset ended busy phases");
    wait_events(4'b1000, 4'b0000, 100);
    check_core_cleared();
    check_feature_stream_empty(40);

    // The same case again with nothing rewritten
    play_case_again();

    // Reset in the middle of a match pass
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_CTRL, MATCH_START);
    repeat (30) core_drive();
    pulse_reset(1'b1, REG_IRQ_STATUS, data);
    wait_events(4'b1000, 4'b0000, 100);
    check_core_cleared();

    // A start in flight when the core reset begins is refused
    reset_after_write_accept = 1'b1;
    axi_write(REG_CTRL, SEL_START);
    repeat (4) lite_drive();
    pulse_reset(1'b1, REG_IRQ_ENABLE, data);
    expect_word("IRQ_ENABLE after core reset", data, 32'hF);
    wait_events(4'b1000, 4'b0000, 100);
    read_expect(REG_STATUS, 32'h0);

    play_case_again();
  endtask

  // Replays the loaded case without writing its registers
  task automatic play_case_again();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);
    start_monitor();
    start_selection();
    wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();
    start_map();
    wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);
    run_match(1'b0);
    check_results();
  endtask

  // --------------------------------------------------------------------------
  // Lite reset alone
  // --------------------------------------------------------------------------

  task automatic check_lite_defaults();
    for (int index = 0; index < RW_COUNT; index++) begin
      read_expect(rw_address(index), rw_readback(rw_address(index), rw_reset(rw_address(index))));
    end
    if (irq !== 1'b0) begin
      fail("irq high after lite reset");
    end
  endtask

  task automatic test_lite_reset();
    logic [31:0] data;
    logic [31:0] status;
    load_case("sel_lines5");
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);

    // Selection and map fill run through a lite reset and raise their done
    start_monitor();
    start_selection();
    wait (points_sent >= point_count / 4);
    start_map();
    wait (map_sent >= map_count / 3);
    if (points_sent >= point_count || map_sent >= map_count) begin
      fail("selection or map fill ended before the lite reset");
    end
    pulse_reset(1'b0, REG_IRQ_STATUS, data);
    expect_word("IRQ_STATUS read in the first lite cycle after lite reset", data, 32'h0);
    check_lite_defaults();
    wait_events(4'b0011, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();
    read_expect(REG_MAP_COUNT, result_reads[1][31:0]);

    // A match pass at the reset pose and configuration is cancelled
    axi_write(REG_CTRL, MATCH_START);
    repeat (40) core_drive();
    pulse_reset(1'b0, REG_STATUS, data);
    repeat (4 * slot_sum + 200) core_drive();
    axi_read(REG_STATUS, status);
    expect_word("STATUS after a lite reset during a pass", status, 32'h0);
    read_expect(REG_IRQ_STATUS, 32'h0);

    // A new pose and start give the new pose's sums
    write_case_registers();
    run_match(1'b0);
    check_results();

    test_restart();
  endtask

  // A pass cancelled by a lite reset of one lite cycle and started again at
  // once must give the sums of an undisturbed pass at the same settings.
  // dense keeps every lane reading when the reset lands.
  task automatic test_restart();
    logic [31:0] clean [RESULT_READS + 1];
    logic [31:0] data;
    logic [31:0] status;
    int          attempts;
    load_case("dense");
    write_case_registers();
    axi_write(REG_IRQ_STATUS, 32'hF);
    axi_write(REG_IRQ_ENABLE, 32'hF);
    start_monitor();
    start_selection();
    wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
    check_selection();
    stop_monitor();
    start_map();
    wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);

    // Undisturbed pass at the reset settings
    pulse_reset(1'b0, REG_ID, data);
    axi_write(REG_CTRL, MATCH_START);
    wait_events(4'b0100, 4'b0000, 4 * slot_sum + 4000);
    for (int index = 0; index < RESULT_READS; index++) begin
      axi_read(result_reads[index][43:32], clean[index]);
    end
    axi_read(REG_PASS_CYCLES, clean[RESULT_READS]);

    for (int offset = 40; offset < 70; offset += 9) begin
      axi_write(REG_CTRL, MATCH_START);
      while (edge_count < write_done_edge + longint'(offset)) begin
        lite_drive();
      end
      lite_rst_n = 1'b0;
      lite_drive();
      lite_rst_n = 1'b1;
      attempts = 0;
      do begin
        axi_write(REG_CTRL, MATCH_START);
        axi_read(REG_STATUS, status);
        attempts++;
      end while (status[MATCH_BUSY] !== 1'b1 && attempts < 4);
      wait_events(4'b0100, 4'b1000, 4 * slot_sum + 4000);
      for (int index = 0; index < RESULT_READS; index++) begin
        axi_read(result_reads[index][43:32], data);
        expect_word($sformatf("%s after a restart at cycle %0d", register_name(result_reads[index][43:32]), offset),
                    data, clean[index]);
      end
      read_expect(REG_PASS_CYCLES, clean[RESULT_READS]);
      $display("INFO %s: pass cancelled at cycle %0d and started again, %0d start writes", test_name, offset, attempts);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors            = 0;
    test_name         = "none";
    random_state      = 32'h1234_5678;
    axi_gap_percent   = 0;
    point_gap_percent = 0;
    map_gap_percent   = 0;
    write_order       = ORDER_SAME;
    ready_mode        = READY_ALWAYS;
    ready_percent     = 0;
    feat_hold         = 1'b0;
    monitor_on        = 1'b0;
    stream_abort      = 1'b0;
    points_sent       = 0;
    points_done       = 1'b0;
    points_closed     = 1'b1;
    map_sent          = 0;
    map_done          = 1'b0;
    map_closed        = 1'b1;
    features_seen     = 0;
    feature_count     = 0;
    point_count       = 0;
    map_count         = 0;
    slot_sum          = 0;
    write_done_edge   = 0;
    read_accept_edge  = 0;
    reset_after_write_accept = 1'b0;
    irq_seen          = 1'b0;

    rst_n         = 1'b0;
    lite_rst_n    = 1'b0;
    s_pt_tvalid   = 1'b0;
    s_pt_tdata    = '0;
    s_pt_tlast    = 1'b0;
    s_map_tvalid  = 1'b0;
    s_map_tdata   = '0;
    s_map_tlast   = 1'b0;
    m_feat_tready = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    axi_idle();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    reset_all();

    case (test_name)
      "workload":     test_workload();
      "select":       test_select();
      "map_full":     test_map_full();
      "dense":        test_dense();
      "collide":      test_collide();
      "voxel":        test_voxel();
      "mirror":       test_mirror();
      "backpressure": begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        test_name = $sformatf("backpressure seed %0d", seed);
        test_backpressure(seed);
      end
      "regs":         test_regs();
      "core_reset":   test_core_reset();
      "lite_reset":   test_lite_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    repeat (8) lite_drive();
    finish_run();
  end

endmodule
