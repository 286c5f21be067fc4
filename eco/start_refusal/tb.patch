diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -82,10 +82,12 @@
                                                1 and 2, W before AW in the second case
 regs               sel_none, dense             every register of the interface specification          .
                                                (section 4)
-core_reset         sel_lines3                  rst_n alone during selection with map fill, during a   S1, R7, R12
-                                               pass and on a start in flight (section 5), and
+core_reset         sel_lines3, unit_ties       rst_n alone during selection with map fill, during a   S1, R7, R12
+                                               pass and on a start in flight (section 5),
                                                STALL_CYCLES read at once after rst_n that follows a
-                                               stalled pass or meets one (section 3.1)
+                                               stalled pass or meets one (section 3.1), and each
+                                               start taken at the first lite edge of a core reset of
+                                               one to four clk edges (section 5.1)
 lite_reset         sel_lines5, dense,          lite_rst_n alone during selection with map fill and    S1, R7, R16
                    stall_ends                  during a pass, a restart at once after a cancel
                                                (section 5), STALL_CYCLES through lite_rst_n after a
@@ -312,7 +314,7 @@
                                               the fill cancelled) up to 2 edges before that lite edge, 0x02
                                               at the edge just before it and 0x12 from it on. MAP_DROPPED and
                                               MAP_COUNT read 0 after every reset.
-ID                                            0x4C4F4D02 at the start of these checks, and at reset and after
+ID                                            0x4C4F4D03 at the start of these checks, and at reset and after
                                               a write of 0 in the register run
 ============================================  ==================================================================
 
@@ -322,7 +324,7 @@
 The register run checks the following against the interface specification.
 
 - Reset values of ID, STATUS, IRQ_STATUS, STALL_CYCLES and every
-  read-write register, and irq low. ID reads 0x4C4F4D02 (metal revision 2),
+  read-write register, and irq low. ID reads 0x4C4F4D03 (metal revision 3),
   and IRQ_ENABLE holds bits 4:0.
 - Every read-write field written with all ones, all zeros and a pattern, in
   the three channel orders (AW and W together, AW first, W first), then
@@ -377,6 +379,51 @@
 them, dense is cancelled twice at its own settings and then matched to the
 end (section 3.1).
 
+5.1 Starts in a short core reset
+--------------------------------
+
+The readies are registers, so the first lite edge that samples rst_n low
+can still take a write, and a start taken there must be refused with ERROR
+however short the core reset is (interface specification, section 3). At
+its end, the core reset run counts clk edges from a lite edge L at which
+the block is idle and awready and wready are high, so L+2 is the next lite
+edge. Each case offers one write and holds rst_n low at the clk edges given
+below and high at all others. Every length covers L+2, which must take the
+channel offered last. The following table lists the cases.
+
+====================================  =========================  =========================================
+Write                                 rst_n low at clk edges     Channels
+====================================  =========================  =========================================
+SEL_START, MAP_START and MATCH_START  L+1 to L+2, L+1 to L+3,    AW and W together after L
+                                      L+1 to L+4, L+2, L+2 to
+                                      L+3, L+2 to L+4
+SEL_START, MAP_START and MATCH_START  L+1 to L+2                 AW taken at L and W after L, W taken at
+                                                                 L and AW after L, and AW and W after L
+                                                                 while the response of a write of
+                                                                 IRQ_ENABLE taken at L-2 is held to L+8
+CTRL 0x0, CTRL 0x7 with WSTRB 0xE,    L+1 to L+2                 AW and W together after L
+IRQ_ENABLE 0xF
+====================================  =========================  =========================================
+
+A case passes when the response is OKAY, STATUS shows no phase busy at once
+and 300 clk cycles later, s_pt_tready and s_map_tready stay low in between,
+PASS_CYCLES reads 0, and IRQ_STATUS reads 0x08 for a start (ERROR and no
+done bit) and 0 for the other writes, with irq to match under IRQ_ENABLE
+0xF. The core reset clears FEAT_COUNT, so a MATCH_START that is taken runs
+a pass of no feature, which ends within the wait with MATCH_DONE (23 cycles
+on the RTL of release 1.4, section 8). IRQ_STATUS is then cleared and the
+same start is made without a reset. It must run to its done bit, with the
+sweep of unit_ties compared word for word, MAP_COUNT after the map and
+MATCH_DONE after a pass. A MATCH_START follows each write that starts
+nothing in the same way. Last, unit_ties is played whole.
+
+The faults of a case are printed in one message that names the write, the
+reset and the channels, so every failing case is named within the limit of
+40 messages. A phase that a failing case started is ended by a core reset
+of eight clk edges before the next case. The sign-off design check takes at
+most twelve runs, so these cases belong to the core reset run and have no
+run of their own.
+
 6. Derived runs
 ===============
 
@@ -446,6 +493,16 @@
 event taken at 100). The sign-off check gave 5.9 s of simulation for the
 twelve runs, and map_full took 0.7 s of CPU time.
 
+On the RTL of the start refusal ECO (ID 0x4C4F4D03), the four-state script
+passed the regs and core_reset runs (run eco3_sim), and so did the 1.2 GHz
+grade's copy of the sources, which has the ECO and this bench (run
+fast_sim). The grade's reset rule asks for two lite cycles or more
+(interface specification, section 7), so most of the resets of section 5.1
+lie outside it, and each start was still refused. In both runs every start read
+IRQ_STATUS 0x08 at the first read after its response. The sign-off bench
+check of the ECO's copy (run so_eco3_b) passed all twelve runs, with the 27
+starts of the core reset run refused.
+
 8. Checks seen to fail
 ======================
 
@@ -617,6 +674,48 @@
 scratch copy of the flag and count registers with their inputs left free,
 and failed a false claim on the same harness.
 
+The core reset run was made by the four-state script on the RTL of
+release 1.4 (ECO 2) with this bench (run eco3_sim_pre). Each of the 27
+starts of section 5.1 failed with its own message, for example
+``MATCH_START with rst_n low at clk edge L+2: STATUS 0x004 after the
+response; IRQ_STATUS 0x04, expected 0x08; PASS_CYCLES 23, expected 0``, and
+the three writes that start nothing passed. The regs run failed there on ID alone (``ID read
+0x4c4f4d02, expected 0x4c4f4d03``).
+
+The run was also made on twelve copies of the ECO's RTL, each with one
+change to a line that the ECO adds (run eco3_mut). The flag is the register
+block's record of a channel taken while rst_n is low. The unchanged copy
+passed, and every copy in the following table failed, with the first
+message shown.
+
+=====================================  ===============================================================
+Change in the copy                     First message (core reset run)
+=====================================  ===============================================================
+flag set by AW alone                   ``SEL_START with rst_n low at clk edges L+1 to L+2, AW taken
+                                       at L: STATUS 0x001 after the response; ...``
+flag set by W alone                    ``SEL_START with rst_n low at clk edges L+1 to L+2, W taken at
+                                       L: STATUS 0x001 after the response; ...``
+flag not held until the write          ``SEL_START with rst_n low at clk edges L+1 to L+2, the
+                                       response before held to L+8: STATUS 0x001 after the response;
+                                       ...``
+flag set with rst_n high               ``core_reset: watchdog after 400000 clk cycles``, because the
+                                       run's first SEL_START is refused and the reset during
+                                       selection waits for points with no limit of its own
+flag never cleared                     ``IRQ_STATUS 0x8 while waiting for 0x1``
+flag cleared by a CTRL write only      ``IRQ_STATUS 0x8 while waiting for 0x4``
+command toggled in spite of the flag   ``SEL_START with rst_n low at clk edges L+1 to L+2: STATUS
+                                       0x001 after the response; ...``
+no ERROR on a refused start            ``SEL_START with rst_n low at clk edges L+1 to L+2: IRQ_STATUS
+                                       0x00, expected 0x08; irq 0 with IRQ_ENABLE 0xF``
+ERROR on every start                   ``IRQ_STATUS 0x8 while waiting for 0x1``
+ERROR with no start bit                ``CTRL 0x0 (WSTRB 0xf) with rst_n low at clk edges L+1 to L+2:
+                                       IRQ_STATUS 0x08, expected 0x00; ...``
+ERROR with byte 0 disabled             ``CTRL 0x7 (WSTRB 0xe) with rst_n low at clk edges L+1 to L+2:
+                                       IRQ_STATUS 0x08, expected 0x00; ...``
+ERROR for SEL_START alone              ``MAP_START with rst_n low at clk edges L+1 to L+2: IRQ_STATUS
+                                       0x00, expected 0x08; ...``
+=====================================  ===============================================================
+
 9. Coverage and mutants
 =======================
 
@@ -874,6 +973,20 @@
   its last word has no such cycle to check. Which write of the series meets the event
   depends on the register block's write path, which the bench does not
   know, so every write of the series is held to the same rule.
+- A CTRL write whose AW and W are both taken at the lite edge L before a
+  core reset is performed at L+2, and its start reaches the core at L+3.
+  With rst_n low at L+1 and L+2 only, or at L+2 alone, it runs after the
+  reset without ERROR, while a reset still low at L+3 refuses it, as the
+  interface specification states (section 3). The bench does not play
+  these cases. A scratch copy of the checks of section 5.1 showed them on
+  the ECO's RTL and on the 1.2 GHz grade (runs eco3_probe_before and
+  fast_probe_before).
+- The core reset run's reset during selection and during map fill waits
+  for the points and map words sent with no limit of its own, so a fault
+  that stops the stream there ends on the watchdog after 400,000 clk
+  cycles rather than on a message of its own (section 8).
+- The channel orders and the held response of section 5.1 are played with
+  rst_n low at L+1 and L+2 only.
 - Of the checks of MAP_DROP, these were not seen to fail: the replay's
   cycle of its last word, the aimed write's edge, a fill that ends before
   a reset or that leaves fewer than 100 words after its drops, the second
diff --git a/tb/lom_tb_pkg.sv b/tb/lom_tb_pkg.sv
--- a/tb/lom_tb_pkg.sv
+++ b/tb/lom_tb_pkg.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] REG_JTR0            = 12'h1A8;
   localparam logic [11:0] REG_SUMS_END        = 12'h1D4;
 
-  localparam logic [31:0] ID_VALUE            = 32'h4C4F_4D02;
+  localparam logic [31:0] ID_VALUE            = 32'h4C4F_4D03;
 
   // --------------------------------------------------------------------------
   // Command and event bits
diff --git a/tb/yangqin_lom_tb.sv b/tb/yangqin_lom_tb.sv
--- a/tb/yangqin_lom_tb.sv
+++ b/tb/yangqin_lom_tb.sv
@@ -2512,6 +2512,7 @@
 
     play_case_again();
     test_core_reset_stalls();
+    test_start_in_reset();
   endtask
 
   // A core reset after a pass that stalled, and one during a pass once its
@@ -2818,6 +2819,302 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Starts taken in a short core reset
+  // --------------------------------------------------------------------------
+
+  localparam int REFUSAL_WAIT  = 300;
+  localparam int HELD_RESPONSE = 8;
+
+  // How the CTRL write meets the reset
+  localparam int TAKE_TOGETHER = 0;
+  localparam int TAKE_AW_EARLY = 1;
+  localparam int TAKE_W_EARLY  = 2;
+  localparam int TAKE_B_HELD   = 3;
+
+  function automatic string start_name(input logic [31:0] command);
+    case (command)
+      SEL_START: return "SEL_START";
+      MAP_START: return "MAP_START";
+      default:   return "MATCH_START";
+    endcase
+  endfunction
+
+  // Each start is taken at the first lite edge of a short core reset and
+  // then made again without a reset. The whole case is played at the end.
+  task automatic test_start_in_reset();
+    logic [31:0] starts [3];
+    int          first_low [6];
+    int          last_low [6];
+    int          refused;
+    bit          passed;
+    starts    = '{SEL_START, MAP_START, MATCH_START};
+    first_low = '{1, 1, 1, 2, 2, 2};
+    last_low  = '{2, 3, 4, 2, 3, 4};
+    refused   = 0;
+
+    load_case("unit_ties");
+    write_case_registers();
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_write(REG_IRQ_ENABLE, 32'hF);
+
+    // AW and W together, every reset length
+    for (int which = 0; which < 3; which++) begin
+      for (int length = 0; length < 6; length++) begin
+        start_in_reset(REG_CTRL, starts[which], 4'hF, first_low[length], last_low[length], TAKE_TOGETHER, passed);
+        refused += int'(passed);
+        start_again(starts[which]);
+      end
+    end
+
+    // One channel taken before the reset, or the write before still waiting
+    // for its response
+    for (int which = 0; which < 3; which++) begin
+      for (int take = TAKE_AW_EARLY; take <= TAKE_B_HELD; take++) begin
+        start_in_reset(REG_CTRL, starts[which], 4'hF, 1, 2, take, passed);
+        refused += int'(passed);
+        start_again(starts[which]);
+      end
+    end
+    $display("INFO %s: %0d of 27 starts taken in a core reset refused", test_name, refused);
+
+    // Writes that start nothing raise no ERROR and leave the next start alone
+    start_in_reset(REG_CTRL, 32'h0, 4'hF, 1, 2, TAKE_TOGETHER, passed);
+    start_again(MATCH_START);
+    start_in_reset(REG_CTRL, 32'h7, 4'hE, 1, 2, TAKE_TOGETHER, passed);
+    start_again(MATCH_START);
+    start_in_reset(REG_IRQ_ENABLE, 32'hF, 4'hF, 1, 2, TAKE_TOGETHER, passed);
+    start_again(MATCH_START);
+
+    play_loaded();
+  endtask
+
+  // A write whose last channel is offered after lite edge L, with its ready
+  // high, while rst_n is low at clk edges L + first to L + last. Every
+  // length covers L + 2, the first lite edge that samples rst_n low, which
+  // must take that channel. An early channel is offered after L - 2 and
+  // taken at L. With a held response, a write of IRQ_ENABLE is taken at
+  // L - 2 and its response only at L + 8, so the CTRL write is performed
+  // well after the reset. The faults of a case are gathered into one
+  // message, so that every case is named even when all fail.
+  task automatic start_in_reset(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                                input int first, input int last, input int take, output bit passed);
+    string       label;
+    string       faults;
+    logic [31:0] wanted;
+    logic [31:0] status;
+    logic [31:0] events;
+    logic [31:0] first_events;
+    logic [31:0] cycles;
+    logic [1:0]  response;
+    int          offset;
+    int          aw_offer;
+    int          w_offer;
+    int          aw_at;
+    int          w_at;
+    int          b_at;
+    int          held_at;
+    bit          aw_hit;
+    bit          w_hit;
+    bit          b_hit;
+    bit          pt_ready;
+    bit          map_ready;
+
+    wanted = (address == REG_CTRL && data[2:0] != 3'b000 && strobe[0]) ? 32'h8 : 32'h0;
+    if (wanted != 0) begin
+      label = start_name(data);
+    end else begin
+      label = $sformatf("%s 0x%0h (WSTRB 0x%h)", register_name(address), data, strobe);
+    end
+    if (first == last) begin
+      label = {label, $sformatf(" with rst_n low at clk edge L+%0d", first)};
+    end else begin
+      label = {label, $sformatf(" with rst_n low at clk edges L+%0d to L+%0d", first, last)};
+    end
+    case (take)
+      TAKE_AW_EARLY: label = {label, ", AW taken at L"};
+      TAKE_W_EARLY:  label = {label, ", W taken at L"};
+      TAKE_B_HELD:   label = {label, $sformatf(", the response before held to L+%0d", HELD_RESPONSE)};
+      default: ;
+    endcase
+    faults = "";
+
+    // Idle block and both readies high at L - 4
+    axi_read(REG_STATUS, status);
+    axi_read(REG_IRQ_STATUS, events);
+    if (status[2:0] !== 3'b000 || events !== 32'h0) begin
+      faults = {faults, $sformatf(" STATUS 0x%03h and IRQ_STATUS 0x%02h before the write;", status, events)};
+    end
+    points_closed = 1'b0;
+    map_closed    = 1'b0;
+    lite_drive();
+    if (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_bvalid !== 1'b0) begin
+      faults = {faults, $sformatf(" awready %b wready %b bvalid %b at L-4;", s_axil_awready, s_axil_wready,
+                                  s_axil_bvalid)};
+    end
+
+    // Writes and reset, clk edge by clk edge
+    aw_offer = take == TAKE_AW_EARLY ? -2 : 0;
+    w_offer  = take == TAKE_W_EARLY ? -2 : 0;
+    aw_at    = -1;
+    w_at     = -1;
+    b_at     = -1;
+    held_at  = -1;
+    if (take == TAKE_B_HELD) begin
+      s_axil_awaddr  = REG_IRQ_ENABLE;
+      s_axil_wdata   = 32'hF;
+      s_axil_wstrb   = 4'hF;
+      s_axil_awvalid = 1'b1;
+      s_axil_wvalid  = 1'b1;
+    end
+    offset = -4;
+    while (b_at < 0 && offset < 40) begin
+      if (offset == aw_offer) begin
+        s_axil_awaddr  = address;
+        s_axil_awvalid = 1'b1;
+      end
+      if (offset == w_offer) begin
+        s_axil_wdata  = data;
+        s_axil_wstrb  = strobe;
+        s_axil_wvalid = 1'b1;
+      end
+      rst_n = !(offset + 1 >= first && offset + 1 <= last);
+      core_sample();
+      aw_hit = 1'b0;
+      w_hit  = 1'b0;
+      b_hit  = 1'b0;
+      if (offset % 2 != 0) begin
+        aw_hit   = s_axil_awvalid && s_axil_awready === 1'b1;
+        w_hit    = s_axil_wvalid && s_axil_wready === 1'b1;
+        b_hit    = s_axil_bready && s_axil_bvalid === 1'b1;
+        response = s_axil_bresp;
+      end
+      core_drive();
+      offset++;
+      if (aw_hit) begin
+        if (offset >= aw_offer + 2) begin
+          aw_at = offset;
+        end
+        s_axil_awvalid = 1'b0;
+        s_axil_awaddr  = ~s_axil_awaddr;
+      end
+      if (w_hit) begin
+        if (offset >= w_offer + 2) begin
+          w_at = offset;
+        end
+        s_axil_wvalid = 1'b0;
+        s_axil_wdata  = ~s_axil_wdata;
+        s_axil_wstrb  = ~s_axil_wstrb;
+      end
+      if (b_hit && take == TAKE_B_HELD && held_at < 0) begin
+        held_at = offset;
+      end else if (b_hit) begin
+        b_at = offset;
+        if (response !== 2'b00) begin
+          faults = {faults, $sformatf(" BRESP %b;", response)};
+        end
+      end
+      if (offset % 2 == 0) begin
+        if (take == TAKE_B_HELD && held_at < 0) begin
+          s_axil_bready = offset >= HELD_RESPONSE - 2;
+        end else begin
+          s_axil_bready = aw_at >= 0 && w_at >= 0 && b_at < 0;
+        end
+      end
+    end
+    s_axil_bready = 1'b0;
+    rst_n         = 1'b1;
+    if (aw_at != aw_offer + 2 || w_at != w_offer + 2) begin
+      faults = {faults, $sformatf(" AW taken at L+%0d and W at L+%0d (-1 never), expected L+%0d and L+%0d;", aw_at,
+                                  w_at, aw_offer + 2, w_offer + 2)};
+    end
+    if (take == TAKE_B_HELD && held_at != HELD_RESPONSE) begin
+      faults = {faults, $sformatf(" response before taken at L+%0d;", held_at)};
+    end
+    if (b_at < 0) begin
+      fail($sformatf("%s: no write response by L+%0d (AW at L+%0d, W at L+%0d)", label, offset, aw_at, w_at));
+      finish_run();
+    end
+
+    // No phase, no stream ready, and ERROR alone for a start
+    axi_read(REG_STATUS, status);
+    axi_read(REG_IRQ_STATUS, first_events);
+    if (status[2:0] !== 3'b000) begin
+      faults = {faults, $sformatf(" STATUS 0x%03h after the response;", status)};
+    end
+    pt_ready  = 1'b0;
+    map_ready = 1'b0;
+    repeat (REFUSAL_WAIT) begin
+      core_sample();
+      pt_ready  |= s_pt_tready !== 1'b0;
+      map_ready |= s_map_tready !== 1'b0;
+    end
+    axi_read(REG_STATUS, status);
+    axi_read(REG_IRQ_STATUS, events);
+    axi_read(REG_PASS_CYCLES, cycles);
+    if (status[2:0] !== 3'b000) begin
+      faults = {faults, $sformatf(" STATUS 0x%03h %0d cycles later;", status, REFUSAL_WAIT)};
+    end
+    if (pt_ready || map_ready) begin
+      faults = {faults, $sformatf(" s_pt_tready %0s, s_map_tready %0s;", pt_ready ? "rose" : "low",
+                                  map_ready ? "rose" : "low")};
+    end
+    if (events !== wanted) begin
+      faults = {faults, $sformatf(" IRQ_STATUS 0x%02h, expected 0x%02h;", events, wanted)};
+    end
+    if (cycles !== 32'h0) begin
+      faults = {faults, $sformatf(" PASS_CYCLES %0d, expected 0;", cycles)};
+    end
+    if (irq !== (wanted != 0)) begin
+      faults = {faults, $sformatf(" irq %b with IRQ_ENABLE 0xF;", irq)};
+    end
+
+    passed = faults == "";
+    if (passed) begin
+      $display("INFO %s: %s: IRQ_STATUS 0x%02h at the first read after the response, 0x%02h later", test_name, label,
+               first_events[4:0], events[4:0]);
+    end else begin
+      fail({label, ":", faults.substr(0, faults.len() - 2)});
+    end
+
+    // A phase that did start is ended by a long core reset, so that the
+    // next case still finds the block idle
+    if (status[2:0] !== 3'b000) begin
+      lite_drive();
+      rst_n = 1'b0;
+      repeat (8) core_drive();
+      rst_n = 1'b1;
+      repeat (8) lite_drive();
+    end
+    axi_write(REG_IRQ_STATUS, 32'h1F);
+    axi_read(REG_IRQ_STATUS, events);
+    expect_word({"IRQ_STATUS cleared after ", label}, events, 32'h0);
+    points_closed = 1'b1;
+    map_closed    = 1'b1;
+  endtask
+
+  // The same start made normally, which must run its phase to the end
+  task automatic start_again(input logic [31:0] command);
+    case (command)
+      SEL_START: begin
+        start_monitor();
+        start_selection();
+        wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
+        check_selection();
+        stop_monitor();
+      end
+      MAP_START: begin
+        start_map();
+        wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);
+        read_expect(REG_MAP_COUNT, case_result(REG_MAP_COUNT));
+      end
+      default: begin
+        axi_write(REG_CTRL, MATCH_START);
+        wait_events(4'b0100, 4'b0000, 1000);
+      end
+    endcase
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
