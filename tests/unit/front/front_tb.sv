// ============================================================================
// front_tb.sv : front-end harness of yangqin_lom
// ============================================================================

`timescale 1ps/1ps

module front_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h010;
  localparam logic [11:0] REG_VOXEL_SHIFT     = 12'h014;
  localparam logic [11:0] REG_LINES_PER_SWEEP = 12'h018;
  localparam logic [11:0] REG_LINE_CAP        = 12'h01C;
  localparam logic [11:0] REG_MIN_GAP         = 12'h020;
  localparam logic [11:0] REG_EDGE_THR        = 12'h024;
  localparam logic [11:0] REG_PLANE_THR       = 12'h028;
  localparam logic [11:0] REG_MAX_DIST2       = 12'h02C;
  localparam logic [11:0] REG_POSE_R0         = 12'h040;
  localparam logic [11:0] REG_POSE_T0         = 12'h064;
  localparam logic [11:0] REG_FEAT_COUNT      = 12'h080;
  localparam logic [11:0] REG_MAP_COUNT       = 12'h084;
  localparam logic [11:0] REG_MAP_DROPPED     = 12'h088;
  localparam logic [11:0] REG_USED            = 12'h08C;
  localparam logic [11:0] REG_SKIPPED         = 12'h090;
  localparam logic [11:0] REG_PASS_CYCLES     = 12'h094;
  localparam logic [11:0] REG_JTJ0            = 12'h100;

  localparam int SEL   = 0;
  localparam int MAP   = 1;
  localparam int MATCH = 2;
  localparam int ERROR = 3;

  localparam int CORE_RESET = 8;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  // clk at 888 ps and lite_clk at twice that, with rising edges aligned
  logic clk      = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    forever #444 clk = ~clk;
  end

  initial begin
    #444 lite_clk = 1'b1;
    forever #888 lite_clk = ~lite_clk;
  end

  // Inputs change 1 ps after the clock edge, because Verilator lets a flop
  // behind a clock gate take an input that changes at the edge itself. It
  // also holds the process for that 1 ps, so every output that a step needs
  // is sampled before the step drives an input.
  logic         rst_n;
  logic         lite_rst_n;

  logic         s_pt_tvalid;
  logic         s_pt_tready;
  logic [63:0]  s_pt_tdata;
  logic         s_pt_tlast;

  logic         s_map_tvalid;
  logic         s_map_tready;
  logic [63:0]  s_map_tdata;
  logic         s_map_tlast;

  logic         m_feat_tvalid;
  logic         m_feat_tready;
  logic [63:0]  m_feat_tdata;
  logic         m_feat_tlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         irq;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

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

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s read 0x%08x, expected 0x%08x", what, seen, wanted));
    end
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // One generator for every process, seeded by +seed, so that a run repeats
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int random_below(input int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'(random_state[31:8] % 24'(limit));
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_counts   [8];
  logic [43:0] case_regs     [64];
  logic [64:0] case_points   [16384];
  logic [64:0] case_map      [4096];
  logic [64:0] case_features [1024];
  logic [43:0] case_results  [64];

  localparam int LANES = 8;

  string case_root = "tests/cases";

  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name, "/"};
    $readmemh({folder, "counts.hex"},   case_counts);
    $readmemh({folder, "regs.hex"},     case_regs);
    $readmemh({folder, "points.hex"},   case_points);
    $readmemh({folder, "map.hex"},      case_map);
    $readmemh({folder, "features.hex"}, case_features);
    $readmemh({folder, "results.hex"},  case_results);
    if ($isunknown(case_counts[7])) begin
      fail($sformatf("case %s has no counts", name));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int random_order = 0;

  // Order 0 sends address and data in one cycle, 1 the address first and 2
  // the data first.
  task automatic lite_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF, input int order = -1);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;

    if (order < 0) begin
      order = random_order ? random_below(3) : 0;
    end
    address_done = 1'b0;
    data_done    = 1'b0;

    @(posedge lite_clk);
    if (order != 2) begin
      s_axil_awvalid <= #1 1'b1;
      s_axil_awaddr  <= #1 address;
    end
    if (order != 1) begin
      s_axil_wvalid <= #1 1'b1;
      s_axil_wdata  <= #1 data;
      s_axil_wstrb  <= #1 strobe;
    end

    // Both handshakes are sampled before any input is driven again
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid <= #1 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid <= #1 1'b0;
      end
      if (order == 1 && address_done && !data_done && !s_axil_wvalid) begin
        s_axil_wvalid <= #1 1'b1;
        s_axil_wdata  <= #1 data;
        s_axil_wstrb  <= #1 strobe;
      end
      if (order == 2 && data_done && !address_done && !s_axil_awvalid) begin
        s_axil_awvalid <= #1 1'b1;
        s_axil_awaddr  <= #1 address;
      end
    end

    do begin
      @(posedge lite_clk);
    end while (!s_axil_bvalid);
    if (s_axil_bresp !== 2'b00) begin
      fail($sformatf("BRESP %b on a write of 0x%03x", s_axil_bresp, address));
    end
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge lite_clk);
    s_axil_arvalid <= #1 1'b1;
    s_axil_araddr  <= #1 address;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_arready);
    s_axil_arvalid <= #1 1'b0;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) begin
      fail($sformatf("RRESP %b on a read of 0x%03x", s_axil_rresp, address));
    end
  endtask

  task automatic check_read(input string what, input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    lite_read(address, value);
    expect_value(what, value, wanted);
  endtask

  task automatic write_case_registers();
    for (int i = 0; i < int'(case_counts[0]); i++) begin
      lite_write(case_regs[i][43:32], case_regs[i][31:0]);
    end
  endtask

  // Polls IRQ_STATUS for one bit and clears it
  task automatic wait_event(input int bit_index, input int lite_cycles, input string what);
    logic [31:0] status;
    int          waited;
    waited = 0;
    forever begin
      lite_read(REG_IRQ_STATUS, status);
      if (status[bit_index]) begin
        break;
      end
      waited += 3;
      if (waited > lite_cycles) begin
        fail($sformatf("%s: no IRQ_STATUS bit %0d after %0d lite cycles", what, bit_index, waited));
        return;
      end
    end
    lite_write(REG_IRQ_STATUS, 32'(1) << bit_index);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  int  point_gap_percent  = 10;
  int  ready_low_percent  = 20;
  int  ready_burst_percent = 2;
  int  points_accepted;
  bit  stop_streams = 1'b0;
  bit  junk_after_sweep;
  int  junk_accepted;
  int  features_seen;
  int  features_wanted;
  bit  feature_check_on;

  // Point stream of the loaded case, then words past the sweep that must
  // never be taken
  task automatic send_points();
    int count;
    count           = int'(case_counts[1]);
    points_accepted = 0;
    junk_accepted   = 0;
    for (int i = 0; i < count && !stop_streams; i++) begin
      s_pt_tvalid <= #1 1'b0;
      while (random_below(100) < point_gap_percent && !stop_streams) begin
        @(posedge clk);
      end
      s_pt_tvalid <= #1 1'b1;
      s_pt_tdata  <= #1 case_points[i][63:0];
      s_pt_tlast  <= #1 case_points[i][64];
      do begin
        @(posedge clk);
      end while (!(s_pt_tvalid && s_pt_tready) && !stop_streams);
      if (!stop_streams) begin
        points_accepted++;
      end
    end
    s_pt_tvalid <= #1 junk_after_sweep;
    s_pt_tdata  <= #1 64'hFFFF_0000_0000_0000;
    s_pt_tlast  <= #1 1'b1;
    while (junk_after_sweep && !stop_streams) begin
      @(posedge clk);
      if (s_pt_tvalid && s_pt_tready) begin
        junk_accepted++;
      end
    end
    s_pt_tvalid <= #1 1'b0;
  endtask

  task automatic send_map(input int gap_percent);
    for (int i = 0; i < int'(case_counts[2]) && !stop_streams; i++) begin
      s_map_tvalid <= #1 1'b0;
      while (random_below(100) < gap_percent && !stop_streams) begin
        @(posedge clk);
      end
      s_map_tvalid <= #1 1'b1;
      s_map_tdata  <= #1 case_map[i][63:0];
      s_map_tlast  <= #1 case_map[i][64];
      do begin
        @(posedge clk);
      end while (!(s_map_tvalid && s_map_tready) && !stop_streams);
    end
    s_map_tvalid <= #1 1'b0;
  endtask

  // Ready pattern of the feature stream: random lows and long bursts that
  // fill the output buffer past its stall threshold
  int ready_hold = 0;

  always @(posedge clk) begin
    if (ready_hold > 0) begin
      ready_hold    <= ready_hold - 1;
      m_feat_tready <= #1 1'b0;
    end else if (random_below(1000) < 10 * ready_burst_percent) begin
      ready_hold    <= 20 + random_below(41);
      m_feat_tready <= #1 1'b0;
    end else begin
      m_feat_tready <= #1 (random_below(100) >= ready_low_percent);
    end
  end

  // Feature stream against the model, and stable words under backpressure
  logic        held_valid = 1'b0;
  logic [64:0] held_word;

  always @(posedge clk) begin
    if (held_valid && rst_n && !(m_feat_tvalid && {m_feat_tlast, m_feat_tdata} === held_word)) begin
      fail("feature word changed or dropped while TREADY was low");
    end
    held_valid <= m_feat_tvalid && !m_feat_tready && rst_n;
    held_word  <= {m_feat_tlast, m_feat_tdata};

    if (m_feat_tvalid && m_feat_tready && rst_n) begin
      if (!feature_check_on) begin
        fail("feature word outside a checked sweep");
      end else if (features_seen >= features_wanted) begin
        fail($sformatf("extra feature word %017x", {m_feat_tlast, m_feat_tdata}));
      end else if ({m_feat_tlast, m_feat_tdata} !== case_features[features_seen]) begin
        fail($sformatf("feature %0d is %017x, expected %017x", features_seen,
                       {m_feat_tlast, m_feat_tdata}, case_features[features_seen]));
      end
      features_seen++;
    end
  end

  // ==========================================================================
  // Idle ports during a reset
  // ==========================================================================

  // Every edge after the first one that samples a reset low must see the
  // ports behind it idle. The first edge cannot, since the ready and valid
  // outputs are registers.
  logic core_low_before = 1'b0;
  logic lite_core_low_before = 1'b0;
  logic lite_low_before = 1'b0;

  always @(posedge clk) begin
    if (core_low_before && !rst_n) begin
      if (s_pt_tready || s_map_tready || m_feat_tvalid) begin
        fail("a stream is not idle while rst_n is low");
      end
    end
    core_low_before <= !rst_n;
  end

  always @(posedge lite_clk) begin
    if ((lite_core_low_before && !rst_n) || (lite_low_before && !lite_rst_n)) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
          || (s_axil_arvalid && s_axil_arready)) begin
        fail("an AXI4-Lite transfer was accepted during a reset");
      end
    end
    lite_core_low_before <= !rst_n;
    lite_low_before      <= !lite_rst_n;
  end

  // No control output may be unknown once both resets have acted, nor the
  // data of a valid word
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (reset_done) begin
      if ($isunknown({s_pt_tready, s_map_tready, m_feat_tvalid, s_axil_awready, s_axil_wready,
                      s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq})) begin
        fail("a control output is unknown");
      end
      if (m_feat_tvalid && $isunknown({m_feat_tlast, m_feat_tdata})) begin
        fail("a valid feature word holds unknown bits");
      end
      if (s_axil_rvalid && $isunknown(s_axil_rdata)) begin
        fail("a read returns unknown bits");
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic reset_all();
    rst_n          <= #1 1'b0;
    lite_rst_n     <= #1 1'b0;
    s_pt_tvalid    <= #1 1'b0;
    s_pt_tdata     <= #1 '0;
    s_pt_tlast     <= #1 1'b0;
    s_map_tvalid   <= #1 1'b0;
    s_map_tdata    <= #1 '0;
    s_map_tlast    <= #1 1'b0;
    s_axil_awvalid <= #1 1'b0;
    s_axil_awaddr  <= #1 '0;
    s_axil_wvalid  <= #1 1'b0;
    s_axil_wdata   <= #1 '0;
    s_axil_wstrb   <= #1 '0;
    s_axil_bready  <= #1 1'b1;
    s_axil_arvalid <= #1 1'b0;
    s_axil_araddr  <= #1 '0;
    s_axil_rready  <= #1 1'b1;
    scan_en        <= #1 1'b0;
    scan_in        <= #1 '0;
    feature_check_on = 1'b0;
    junk_after_sweep = 1'b0;
    repeat (8) @(posedge lite_clk);
    rst_n      <= #1 1'b1;
    lite_rst_n <= #1 1'b1;
    repeat (2) @(posedge lite_clk);
    reset_done = 1'b1;
  endtask

  // One sweep of the loaded case, with its feature stream and FEAT_COUNT
  // checked. A write of LINES_PER_SWEEP during the sweep must not change
  // where it ends.
  task automatic play_selection(input string name, input bit rewrite_lines);
    logic [31:0] value;

    load_case(name);
    write_case_registers();
    lite_write(REG_IRQ_ENABLE, 32'hF);
    lite_write(REG_IRQ_STATUS, 32'hF);

    features_seen    = 0;
    features_wanted  = int'(case_counts[3]);
    feature_check_on = 1'b1;
    junk_after_sweep = 1'b1;

    fork
      send_points();
    join_none

    lite_write(REG_CTRL, 32'h1);
    if (rewrite_lines) begin
      lite_write(REG_LINES_PER_SWEEP, 32'd1);
    end

    wait_event(SEL, 200 * int'(case_counts[1]) + 400, {name, " selection"});
    if (points_accepted != int'(case_counts[1])) begin
      fail($sformatf("%s: %0d points taken before SEL_DONE, the sweep has %0d",
                     name, points_accepted, case_counts[1]));
    end

    // The stream drains after the phase is done
    for (int wait_cycles = 0; wait_cycles < 40 * features_wanted + 200; wait_cycles++) begin
      @(posedge clk);
      if (features_seen >= features_wanted) begin
        break;
      end
    end
    repeat (40) @(posedge clk);
    junk_after_sweep = 1'b0;
    @(posedge clk);
    if (junk_accepted != 0) begin
      fail($sformatf("%s: %0d points taken after the sweep's last line", name, junk_accepted));
    end
    if (features_seen != features_wanted) begin
      fail($sformatf("%s: %0d feature words, expected %0d", name, features_seen, features_wanted));
    end
    feature_check_on = 1'b0;

    check_read({name, " FEAT_COUNT"}, REG_FEAT_COUNT, case_counts[7]);
    lite_read(REG_STATUS, value);
    if (value[SEL]) begin
      fail({name, ": SEL_BUSY still set after SEL_DONE"});
    end
    if (rewrite_lines) begin
      check_read({name, " LINES_PER_SWEEP"}, REG_LINES_PER_SWEEP, 32'd1);
    end
    $display("%s: %0d points, %0d features checked", name, points_accepted, features_seen);
  endtask

  task automatic fill_map(input string name);
    lite_write(REG_CTRL, 32'h2);
    send_map(5);
    wait_event(MAP, 200 * int'(case_counts[2]) + 400, {name, " map fill"});
    check_read({name, " MAP_COUNT"}, REG_MAP_COUNT, case_results[1][31:0]);
  endtask

  // Match pass of the loaded case, its results and its cycle count

  task automatic check_pass(input string name, input bit check_cycles = 1'b0);
    logic [31:0] value;
    int          slot_sum;

    lite_write(REG_CTRL, 32'h4);
    wait_event(MATCH, 400 * int'(case_counts[7]) + 2000, {name, " match pass"});
    for (int i = 0; i < int'(case_counts[4]); i++) begin
      check_read($sformatf("%s result 0x%03x", name, case_results[i][43:32]),
                 case_results[i][43:32], case_results[i][31:0]);
    end
    slot_sum = int'(case_counts[6]);
    lite_read(REG_PASS_CYCLES, value);
    if (check_cycles && (int'(value) < slot_sum || int'(value) > slot_sum + 96)) begin
      fail($sformatf("%s: PASS_CYCLES %0d outside [%0d, %0d]", name, value, slot_sum, slot_sum + 96));
    end
    $display("%s: %0d results checked, PASS_CYCLES %0d against a slot sum of %0d",
             name, case_counts[4], value, slot_sum);
  endtask

  // The high word of a sum read straight after its low word holds the bits
  // latched by that read, even once MATCH_START has cleared the sums. After
  // any other read it is live, and still zero so soon after the start.
  task automatic check_high_latch(input string name);
    logic [31:0] value;
    int          index;

    index = -1;
    for (int i = 5; i < int'(case_counts[4]); i += 2) begin
      if (case_results[i + 1][31:0] != 32'd0 && index < 0) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail({name, ": no sum with a nonzero high word"});
      return;
    end

    lite_read(case_results[index][43:32], value);
    lite_write(REG_CTRL, 32'h4);
    check_read({name, " high word after its low word"}, case_results[index + 1][43:32],
               case_results[index + 1][31:0]);
    wait_event(MATCH, 400 * int'(case_counts[7]) + 2000, {name, " second pass"});

    lite_read(case_results[index][43:32], value);
    lite_read(REG_ID, value);
    lite_write(REG_CTRL, 32'h4);
    check_read({name, " high word after another read"}, case_results[index + 1][43:32], 32'd0);
    wait_event(MATCH, 400 * int'(case_counts[7]) + 2000, {name, " third pass"});
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;

    // Reset values
    check_read("ID", REG_ID, 32'h4C4F_4D01);
    check_read("STATUS", REG_STATUS, 32'h0);
    check_read("IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    check_read("IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);
    check_read("VOXEL_SHIFT", REG_VOXEL_SHIFT, 32'd6);
    check_read("LINES_PER_SWEEP", REG_LINES_PER_SWEEP, 32'd16);
    check_read("LINE_CAP", REG_LINE_CAP, 32'd64);
    check_read("MIN_GAP", REG_MIN_GAP, 32'd2);
    check_read("EDGE_THR", REG_EDGE_THR, 32'd256);
    check_read("PLANE_THR", REG_PLANE_THR, 32'd26);
    check_read("MAX_DIST2", REG_MAX_DIST2, 32'd16384);
    for (int i = 0; i < 9; i++) begin
      check_read($sformatf("POSE_R%0d", i), REG_POSE_R0 + 12'(4 * i),
                 (i == 0 || i == 4 || i == 8) ? 32'd16384 : 32'd0);
    end
    for (int i = 0; i < 3; i++) begin
      check_read($sformatf("POSE_T%0d", i), REG_POSE_T0 + 12'(4 * i), 32'd0);
    end
    check_read("FEAT_COUNT", REG_FEAT_COUNT, 32'd0);
    check_read("MAP_COUNT", REG_MAP_COUNT, 32'd0);
    check_read("MAP_DROPPED", REG_MAP_DROPPED, 32'd0);
    check_read("USED", REG_USED, 32'd0);
    check_read("SKIPPED", REG_SKIPPED, 32'd0);
    check_read("PASS_CYCLES", REG_PASS_CYCLES, 32'd0);
    for (int k = 0; k < 27; k++) begin
      check_read($sformatf("sum %0d low", k), REG_JTJ0 + 12'(8 * k), 32'd0);
      check_read($sformatf("sum %0d high", k), REG_JTJ0 + 12'(8 * k + 4), 32'd0);
    end

    // Field widths, in all three channel orders
    lite_write(REG_VOXEL_SHIFT, 32'hFFFF_FFFF, 4'hF, 0);
    lite_write(REG_LINES_PER_SWEEP, 32'hFFFF_FFFF, 4'hF, 1);
    lite_write(REG_LINE_CAP, 32'hFFFF_FFFF, 4'hF, 2);
    lite_write(REG_MIN_GAP, 32'hFFFF_FFFF, 4'hF, 0);
    lite_write(REG_EDGE_THR, 32'hFFFF_FFFF, 4'hF, 1);
    lite_write(REG_PLANE_THR, 32'hFFFF_FFFF, 4'hF, 2);
    lite_write(REG_MAX_DIST2, 32'hFFFF_FFFF, 4'hF, 0);
    lite_write(REG_IRQ_ENABLE, 32'hFFFF_FFF0, 4'hF, 1);
    check_read("VOXEL_SHIFT 0xF", REG_VOXEL_SHIFT, 32'd10);
    check_read("LINES_PER_SWEEP all ones", REG_LINES_PER_SWEEP, 32'hFF);
    check_read("LINE_CAP all ones", REG_LINE_CAP, 32'h7FF);
    check_read("MIN_GAP all ones", REG_MIN_GAP, 32'hF);
    check_read("EDGE_THR all ones", REG_EDGE_THR, 32'hFFFF);
    check_read("PLANE_THR all ones", REG_PLANE_THR, 32'hFFFF);
    check_read("MAX_DIST2 all ones", REG_MAX_DIST2, 32'hFF_FFFF);
    check_read("IRQ_ENABLE upper bits", REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 12; i++) begin
      lite_write(REG_POSE_R0 + 12'(4 * i), 32'h0000_8000 + 32'(i), 4'hF, i % 3);
    end
    for (int i = 0; i < 12; i++) begin
      check_read($sformatf("pose word %0d sign extension", i), REG_POSE_R0 + 12'(4 * i),
                 32'hFFFF_8000 + 32'(i));
    end
    lite_write(REG_POSE_T0 + 12'd8, 32'h0000_1234);
    check_read("POSE_T2 positive", REG_POSE_T0 + 12'd8, 32'h0000_1234);

    // Clamped values
    lite_write(REG_VOXEL_SHIFT, 32'd1);
    check_read("VOXEL_SHIFT 1", REG_VOXEL_SHIFT, 32'd2);
    lite_write(REG_VOXEL_SHIFT, 32'd0);
    check_read("VOXEL_SHIFT 0", REG_VOXEL_SHIFT, 32'd2);
    lite_write(REG_VOXEL_SHIFT, 32'd11);
    check_read("VOXEL_SHIFT 11", REG_VOXEL_SHIFT, 32'd10);
    lite_write(REG_VOXEL_SHIFT, 32'd7);
    check_read("VOXEL_SHIFT 7", REG_VOXEL_SHIFT, 32'd7);
    lite_write(REG_LINES_PER_SWEEP, 32'd0);
    check_read("LINES_PER_SWEEP 0", REG_LINES_PER_SWEEP, 32'd1);

    // Byte strobes
    lite_write(REG_EDGE_THR, 32'h0000_0000, 4'hF);
    lite_write(REG_EDGE_THR, 32'h1234_AB56, 4'b0010);
    check_read("EDGE_THR byte 1", REG_EDGE_THR, 32'h0000_AB00);
    lite_write(REG_MAX_DIST2, 32'h00CD_0000, 4'b0100);
    check_read("MAX_DIST2 byte 2", REG_MAX_DIST2, 32'h00CD_FFFF);
    lite_write(REG_LINES_PER_SWEEP, 32'd9, 4'b0010);
    check_read("LINES_PER_SWEEP without byte 0", REG_LINES_PER_SWEEP, 32'd1);

    // Read-only and unmapped addresses
    lite_write(REG_ID, 32'h0);
    lite_write(REG_FEAT_COUNT, 32'h3FF);
    lite_write(REG_PASS_CYCLES, 32'h1234);
    lite_write(12'h030, 32'hFFFF_FFFF);
    lite_write(12'h1D8, 32'hFFFF_FFFF);
    check_read("ID after a write", REG_ID, 32'h4C4F_4D01);
    check_read("FEAT_COUNT after a write", REG_FEAT_COUNT, 32'd0);
    check_read("PASS_CYCLES after a write", REG_PASS_CYCLES, 32'd0);
    check_read("CTRL", REG_CTRL, 32'd0);
    check_read("0x030", 12'h030, 32'd0);
    check_read("0x070", 12'h070, 32'd0);
    check_read("0x098", 12'h098, 32'd0);
    check_read("0x1D8", 12'h1D8, 32'd0);
    check_read("0xFFC", 12'hFFC, 32'd0);
    check_read("ID at 0x003", 12'h003, 32'h4C4F_4D01);

    // A read and a write of one register taken at the same edge
    lite_write(REG_PLANE_THR, 32'd111);
    fork
      lite_write(REG_PLANE_THR, 32'd222, 4'hF, 0);
      begin
        lite_read(REG_PLANE_THR, value);
        expect_value("PLANE_THR read with its write", value, 32'd111);
      end
    join
    check_read("PLANE_THR after the write", REG_PLANE_THR, 32'd222);

    // Refused start and IRQ_STATUS write-1-to-clear
    lite_write(REG_IRQ_ENABLE, 32'h8);
    lite_write(REG_LINES_PER_SWEEP, 32'd1);
    lite_write(REG_CTRL, 32'h1);
    lite_read(REG_STATUS, value);
    expect_value("STATUS with selection started", value, 32'h1);
    if (irq) begin
      fail("irq high before any enabled event");
    end
    lite_write(REG_CTRL, 32'h1);
    repeat (3) @(posedge lite_clk);
    check_read("IRQ_STATUS after a refused SEL_START", REG_IRQ_STATUS, 32'h8);
    if (!irq) begin
      fail("irq low with ERROR set and enabled");
    end
    lite_write(REG_IRQ_STATUS, 32'h8, 4'b0010);
    check_read("IRQ_STATUS after a clear without byte 0", REG_IRQ_STATUS, 32'h8);
    lite_write(REG_IRQ_STATUS, 32'h8);
    check_read("IRQ_STATUS after its clear", REG_IRQ_STATUS, 32'h0);
    @(posedge lite_clk);
    if (irq) begin
      fail("irq high after ERROR was cleared");
    end

    // CTRL with all three bits during selection: MAP is taken, MATCH refused
    lite_write(REG_CTRL, 32'h7);
    repeat (3) @(posedge lite_clk);
    lite_read(REG_STATUS, value);
    expect_value("STATUS after CTRL 7", value, 32'h3);
    check_read("IRQ_STATUS after CTRL 7", REG_IRQ_STATUS, 32'h8);
    lite_write(REG_IRQ_STATUS, 32'hF);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    rst_n <= #1 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= #1 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int          taken_edge;
    int          release_edge;
    int          lite_edge;
    bit          reset_seen;

    // During selection
    load_case("sel_lines3");
    write_case_registers();
    lite_write(REG_IRQ_ENABLE, 32'hF);
    features_seen    = 0;
    features_wanted  = int'(case_counts[3]);
    feature_check_on = 1'b1;
    fork
      send_points();
    join_none
    lite_write(REG_CTRL, 32'h1);
    wait (points_accepted == 150);
    stop_streams = 1'b1;
    repeat (2) @(posedge clk);
    stop_streams = 1'b0;

    // A read offered during the reset is taken right after it
    fork
      pulse_core_reset(7);
      begin
        repeat (2) @(posedge lite_clk);
        lite_read(REG_LINES_PER_SWEEP, value);
        expect_value("LINES_PER_SWEEP kept through rst_n", value, 32'd3);
      end
      begin
        repeat (2) @(posedge lite_clk);
        lite_write(REG_IRQ_ENABLE, 32'hF, 4'hF, 0);
      end
      begin
        lite_edge    = 0;
        reset_seen   = 1'b0;
        release_edge = -1;
        taken_edge   = -1;
        while (taken_edge < 0 && lite_edge < 40) begin
          @(posedge lite_clk);
          lite_edge++;
          if (!rst_n) begin
            reset_seen = 1'b1;
          end
          if (rst_n && reset_seen && release_edge < 0) begin
            release_edge = lite_edge;
          end
          if (s_axil_arvalid && s_axil_arready) begin
            taken_edge = lite_edge;
          end
        end
      end
    join
    if (taken_edge < 0 || release_edge < 0 || taken_edge > release_edge + 1) begin
      fail($sformatf("read offered during rst_n taken at lite edge %0d, reset ended at %0d",
                     taken_edge, release_edge));
    end
    feature_check_on = 1'b0;

    check_read("IRQ_STATUS after rst_n during selection", REG_IRQ_STATUS, 32'h8);
    check_read("STATUS after rst_n", REG_STATUS, 32'h0);
    check_read("FEAT_COUNT after rst_n", REG_FEAT_COUNT, 32'h0);
    check_read("IRQ_ENABLE kept through rst_n", REG_IRQ_ENABLE, 32'hF);
    if (!irq) begin
      fail("irq low after rst_n ended a busy phase");
    end
    lite_write(REG_IRQ_STATUS, 32'hF);
    repeat (4) @(posedge clk);
    if (m_feat_tvalid) begin
      fail("feature stream not cleared by rst_n");
    end

    // The same sweep after the reset, and its map fill
    play_selection("sel_lines3", 1'b0);

    // During map fill
    lite_write(REG_CTRL, 32'h2);
    fork
      send_map(30);
    join_none
    repeat (60) @(posedge clk);
    stop_streams = 1'b1;
    repeat (2) @(posedge clk);
    stop_streams = 1'b0;
    pulse_core_reset(3);
    repeat (3) @(posedge lite_clk);
    check_read("IRQ_STATUS after rst_n during map fill", REG_IRQ_STATUS, 32'h8);
    check_read("STATUS after rst_n during map fill", REG_STATUS, 32'h0);
    check_read("MAP_COUNT after rst_n", REG_MAP_COUNT, 32'h0);
    lite_write(REG_IRQ_STATUS, 32'hF);

    // During a match pass, then the whole case again
    play_selection("sel_lines3", 1'b0);
    fill_map("sel_lines3");
    lite_write(REG_CTRL, 32'h4);
    repeat (100) @(posedge clk);
    lite_read(REG_STATUS, value);
    expect_value("STATUS in a match pass", value, 32'h4);
    pulse_core_reset(2);
    repeat (3) @(posedge lite_clk);
    check_read("IRQ_STATUS after rst_n during a match pass", REG_IRQ_STATUS, 32'h8);
    check_read("STATUS after rst_n during a match pass", REG_STATUS, 32'h0);
    lite_write(REG_IRQ_STATUS, 32'hF);

    play_selection("sel_lines3", 1'b0);
    fill_map("sel_lines3");
    check_pass("sel_lines3");

    // A core reset that begins at the lite edge where a refused start is
    // written raises two errors in successive clk cycles, and ERROR must
    // still be set
    lite_write(REG_LINES_PER_SWEEP, 32'd1);
    lite_write(REG_CTRL, 32'h1);
    lite_write(REG_IRQ_STATUS, 32'hF);
    fork
      lite_write(REG_CTRL, 32'h1, 4'hF, 0);
      begin
        do begin
          @(posedge lite_clk);
        end while (!(s_axil_awvalid && s_axil_awready));
        @(posedge clk);
        rst_n <= #1 1'b0;
        repeat (4) @(posedge clk);
        rst_n <= #1 1'b1;
      end
    join
    repeat (4) @(posedge lite_clk);
    check_read("IRQ_STATUS after a start that meets rst_n", REG_IRQ_STATUS, 32'h8);
  endtask

  // ==========================================================================
  // Lite reset alone
  // ==========================================================================

  task automatic pulse_lite_reset(input int cycles);
    @(posedge lite_clk);
    lite_rst_n <= #1 1'b0;
    repeat (cycles) @(posedge lite_clk);
    lite_rst_n <= #1 1'b1;
  endtask

  // Offers a read in the first cycle after the edge that samples lite_rst_n
  // high, and checks that it is taken at the next edge
  task automatic read_after_lite_reset(input logic [11:0] address, output logic [31:0] value);
    @(posedge lite_clk);
    s_axil_arvalid <= #1 1'b1;
    s_axil_araddr  <= #1 address;
    @(posedge lite_clk);
    if (!s_axil_arready) begin
      fail("read in the first cycle after lite_rst_n not taken");
    end
    while (!s_axil_arready) begin
      @(posedge lite_clk);
    end
    s_axil_arvalid <= #1 1'b0;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_rvalid);
    value = s_axil_rdata;
  endtask

  task automatic test_lite_reset();
    logic [31:0] value;

    // Selection and map fill run through a lite reset
    load_case("sel_lines3");
    write_case_registers();
    lite_write(REG_IRQ_ENABLE, 32'hF);
    features_seen    = 0;
    features_wanted  = int'(case_counts[3]);
    feature_check_on = 1'b1;
    junk_after_sweep = 1'b1;
    fork
      send_points();
    join_none
    lite_write(REG_CTRL, 32'h3);
    fork
      send_map(60);
    join_none
    wait (points_accepted == 120);

    pulse_lite_reset(3);
    read_after_lite_reset(REG_STATUS, value);
    expect_value("STATUS after lite_rst_n in selection and map fill", value, 32'h3);
    check_read("LINES_PER_SWEEP after lite_rst_n", REG_LINES_PER_SWEEP, 32'd16);
    check_read("IRQ_ENABLE after lite_rst_n", REG_IRQ_ENABLE, 32'd0);
    if (irq) begin
      fail("irq high after lite_rst_n");
    end

    wait_event(SEL, 200 * int'(case_counts[1]), "selection through lite_rst_n");
    wait_event(MAP, 200 * int'(case_counts[2]), "map fill through lite_rst_n");
    check_read("MAP_COUNT after lite_rst_n", REG_MAP_COUNT, case_results[1][31:0]);
    wait (features_seen == features_wanted);
    repeat (40) @(posedge clk);
    junk_after_sweep = 1'b0;
    feature_check_on = 1'b0;
    if (junk_accepted != 0 || points_accepted != int'(case_counts[1])) begin
      fail("sweep end moved by lite_rst_n");
    end
    check_read("FEAT_COUNT after lite_rst_n", REG_FEAT_COUNT, case_counts[7]);

    // A pass with another pose is cancelled
    write_case_registers();
    lite_write(REG_POSE_T0, 32'd300);
    lite_write(REG_POSE_R0 + 12'd4, 32'd2000);
    lite_write(REG_IRQ_STATUS, 32'hF);
    lite_write(REG_CTRL, 32'h4);
    repeat (120) @(posedge clk);
    lite_read(REG_STATUS, value);
    expect_value("STATUS in the pass to cancel", value, 32'h4);
    pulse_lite_reset(2);
    read_after_lite_reset(REG_STATUS, value);
    expect_value("STATUS after lite_rst_n in a pass", value, 32'h0);
    repeat (20 * int'(case_counts[7]) + 400) @(posedge clk);
    check_read("IRQ_STATUS after a cancelled pass", REG_IRQ_STATUS, 32'h0);

    // The host's new pose gives the case's sums
    write_case_registers();
    check_pass("sel_lines3 after a cancelled pass");
  endtask

  // Selection that ends while lite_rst_n is low raises SEL_DONE once the
  // register block is out of reset
  task automatic test_lite_reset_at_end();
    logic [31:0] value;

    load_case("sel_lines3");
    write_case_registers();
    features_seen    = 0;
    features_wanted  = int'(case_counts[3]);
    feature_check_on = 1'b1;
    junk_after_sweep = 1'b1;
    fork
      send_points();
    join_none
    lite_write(REG_CTRL, 32'h1);
    wait (points_accepted == int'(case_counts[1]) - 20);

    @(posedge lite_clk);
    lite_rst_n <= #1 1'b0;
    wait (points_accepted == int'(case_counts[1]));
    repeat (100) @(posedge lite_clk);
    lite_rst_n <= #1 1'b1;
    @(posedge lite_clk);

    check_read("IRQ_STATUS after a sweep that ended in lite_rst_n", REG_IRQ_STATUS, 32'h1);
    lite_read(REG_STATUS, value);
    expect_value("STATUS after a sweep that ended in lite_rst_n", value, 32'h0);
    wait (features_seen == features_wanted);
    repeat (40) @(posedge clk);
    junk_after_sweep = 1'b0;
    feature_check_on = 1'b0;
    if (junk_accepted != 0) begin
      fail("points taken after a sweep that ended in lite_rst_n");
    end
    check_read("FEAT_COUNT after a sweep that ended in lite_rst_n", REG_FEAT_COUNT, case_counts[7]);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test_name;
    string case_name;
    int    seed;
    int    limit_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "select";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "sel_edges";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h7F4A_7C15;
      random_order = 1;
    end
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("ready_low=%d", ready_low_percent));
    void'($value$plusargs("ready_burst=%d", ready_burst_percent));
    void'($value$plusargs("gap=%d", point_gap_percent));
    if (!$value$plusargs("limit_us=%d", limit_us)) begin
      limit_us = 400;
    end

    fork
      begin
        #(longint'(limit_us) * 1_000_000);
        fail($sformatf("watchdog after %0d us", limit_us));
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
    join_none

    reset_all();

    case (test_name)
      "select": begin
        play_selection(case_name, 1'b0);
      end
      "lines": begin
        play_selection("sel_lines3", 1'b1);
        play_selection("sel_lines5", 1'b0);
        fill_map("sel_lines5");
        check_pass("sel_lines5");
      end
      "pass": begin
        play_selection(case_name, 1'b0);
        fill_map(case_name);
        check_pass(case_name, 1'b1);
        check_high_latch(case_name);
      end
      "map_early": begin
        load_case("sel_lines3");
        write_case_registers();
        fork
          send_map(0);
        join_none
        lite_write(REG_CTRL, 32'h2);
        wait_event(MAP, 200 * int'(case_counts[2]) + 400, "map fill offered before MAP_START");
        check_read("MAP_COUNT of a map offered before MAP_START", REG_MAP_COUNT, case_results[1][31:0]);
      end
      "regs": begin
        test_registers();
      end
      "core_reset": begin
        test_core_reset();
      end
      "lite_reset": begin
        test_lite_reset();
      end
      "lite_reset_end": begin
        test_lite_reset_at_end();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s (%0d errors)", test_name, errors);
    end
    $finish;
  end

endmodule
