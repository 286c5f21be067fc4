diff --git a/tb/README.rst b/tb/README.rst
index b8b3a47..9a6fda9 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,25 +57,36 @@ workload           workload                    ``FIGURE cycles_per_feature`` fro
                                                FEAT_COUNT, the activity for power
 select             sel_edges, sel_none,        TLAST held for trailing points, a sweep with no        R6, S2
                    sel_lines3, sel_lines5      feature, two line counts back to back without reset
-map_full           map_full                    map fill started during selection and completed while  R1, R4
+map_full           map_full                    map fill started during selection and completed while  R1, R4, R15
                                                m_feat_tready is low, selection stalled and then
-                                               finished once the stream drains, MAP_DROPPED
-dense              dense                       m_feat_tready low for 200 of every 260 cycles, every   R1, R2, S3
-                                               lane over budget in the match pass
+                                               finished once the stream drains, MAP_DROPPED, the
+                                               sweep again after the pass with the output buffer
+                                               stall held (section 3.1)
+dense              dense, stall_ends           m_feat_tready low for 200 of every 260 cycles, every   R1, R2, S3,
+                                               lane over budget in the match pass, STALL_CYCLES       R14
+                                               read during a pass, MATCH_START refused during a
+                                               pass and during map fill, stalls in the first and
+                                               last features alone (section 3.1)
 collide            collide, unit_ties          USED and SKIPPED with colliding voxels, unit()         R5
-                                               rounding at a half and three quarters of its step
-voxel              dense, scaled               VOXEL_SHIFT 5 to 2 against each other (section 6)      .
+                                               rounding at a half and three quarters of its step,
+                                               a pass without a stall in unit_ties
+voxel              dense, scaled               VOXEL_SHIFT 5 to 2 against each other, STALL_CYCLES    .
+                                               among the counts (section 6)
 mirror             workload, sel_lines5,       every count and sum of a mirrored case, and dense at   .
                    random_small, dense         16 translations against its mirror (section 6)
 backpressure       random_small, collide       random TVALID, TREADY and AXI4-Lite handshakes, seeds  R1, R6
                                                1 and 2, W before AW in the second case
 regs               sel_none, dense             every register of the interface specification          .
                                                (section 4)
-core_reset         sel_lines3                  rst_n alone during selection with map fill, during a   S1, R7
-                                               pass and on a start in flight (section 5)
-lite_reset         sel_lines5, dense           lite_rst_n alone during selection with map fill and    S1, R7
-                                               during a pass, a restart at once after a cancel
-                                               (section 5)
+core_reset         sel_lines3                  rst_n alone during selection with map fill, during a   S1, R7, R12
+                                               pass and on a start in flight (section 5), and
+                                               STALL_CYCLES read at once after rst_n that follows a
+                                               stalled pass or meets one (section 3.1)
+lite_reset         sel_lines5, dense,          lite_rst_n alone during selection with map fill and    S1, R7, R16
+                   stall_ends                  during a pass, a restart at once after a cancel
+                                               (section 5), STALL_CYCLES through lite_rst_n after a
+                                               pass and in a pass cancelled between two stalls
+                                               (section 3.1)
 =================  ==========================  =====================================================  ===========
 
 3. Checks in every run
@@ -90,6 +101,9 @@ lite_reset         sel_lines5, dense           lite_rst_n alone during selection
   sum taken from counts.hex.
 - PASS_CYCLES is at most the clk cycles from the edge that takes the
   MATCH_START write to the rise of irq, and at most 20 cycles below it.
+- STALL_CYCLES after the pass equals the model's count, reads the same
+  again after the result reads, and PASS_CYCLES less STALL_CYCLES lies in
+  ``[ISSUE * FEAT_COUNT, ISSUE * FEAT_COUNT + 96]``.
 - Each phase raises its own IRQ_STATUS bit and no other, and irq follows
   IRQ_STATUS and IRQ_ENABLE.
 - s_pt_tready stays low from the sweep's last point to the next SEL_START,
@@ -115,20 +129,83 @@ the first edge that samples it high. The reset assertions therefore start
 with the sample after the first low edge, and the first cycle after a reset
 is the one that follows the first high edge.
 
+3.1 Stall count
+---------------
+
+STALL_CYCLES counts the clk cycles of a match pass in which the stall source
+of a lane is high. The model gives its value for each case in stalls.hex, at
+LANES 4 and 8, as the sum over the features of the slot length less ISSUE.
+The bench also derives that sum from the slot sum of counts.hex and stops on
+a case whose two figures differ, so a missing or stale stalls.hex fails in
+two-state simulation as well.
+
+The bench reads every case from tests/cases in the source tree that holds
+yangqin_lom_tb.sv, which it finds from the name that the simulator gives
+the file (``__FILE__``), and it fails if that name does not end in
+tb/yangqin_lom_tb.sv. A copy of the sources placed below the project root,
+as the build of an ECO places it, therefore reads its own cases and not
+those of the root.
+
+Where the model has no count, the block is compared with itself: across the
+shifts of the voxel run, between each mirror pose and its mirror, and
+between each restart of the lite reset run and its undisturbed pass. The
+mirror pose at offset (0, 0) is the case's own and is held to the model.
+
+stall_ends is built for this register. At LANES 8 only its first feature (two
+cycles over budget) and its last (three cycles over) stall, and the 38
+features between them stall in no cycle, although one of their
+neighbourhoods holds exactly ISSUE points in every bank. The following table
+lists the checks of the register beyond those of every run.
+
+========================================================================  ==========  ===========
+Check                                                                     Run         Review rows
+========================================================================  ==========  ===========
+a pass with features and no stall (unit_ties, 0)                          collide     .
+every feature over budget, exact against the model (dense, 506)           dense       R14
+stalls in the first and last features alone (stall_ends, 5)               dense,      .
+                                                                          lite_reset
+dense replayed with STALL_CYCLES read during the pass: each read at or    dense       .
+above the one before and at or below the final count, two or more rises
+below it
+MATCH_START refused half way through that pass: the pass ends with the    dense       .
+model's count and its own PASS_CYCLES and sums
+MATCH_START refused during map fill: STALL_CYCLES and PASS_CYCLES of the  dense       .
+last pass unchanged
+the sweep of map_full again after its pass, with m_feat_tready low until  map_full    R15
+the output buffer has held the point stream for 400 cycles: STALL_CYCLES
+unchanged then and after selection ends
+rst_n after a pass of sel_lines3 (91 stall cycles): 0 on the read taken   core_reset  R12
+in the first lite cycle after the reset
+rst_n during a pass of sel_lines3 once a read has shown a live count      core_reset  R12
+above 0: 0 on that first read
+lite_rst_n after a pass of stall_ends: 5 on the first read                lite_reset  R16
+lite_rst_n during a pass of stall_ends, once two reads in a row agree     lite_reset  R16
+above 0: the first read equals them, they are below 5, and the count
+stays there for over three passes' length, with STATUS 0 and no
+MATCH_DONE
+0 after both resets, writes ignored, 0x09C read as unmapped in place of   regs        .
+0x098
+========================================================================  ==========  ===========
+
+Every core reset of the core reset run also clears STALL_CYCLES with the
+other results (section 5).
+
 4. Register run
 ===============
 
 The register run checks the following against the interface specification.
 
-- Reset values of ID, STATUS, IRQ_STATUS and every read-write register, and
-  irq low.
+- Reset values of ID, STATUS, IRQ_STATUS, STALL_CYCLES and every
+  read-write register, and irq low.
 - Every read-write field written with all ones, all zeros and a pattern, in
   the three channel orders (AW and W together, AW first, W first), then
   each byte lane alone and a write with no byte enabled.
 - VOXEL_SHIFT for every value 0 to 15 (2 to 10 read back), LINES_PER_SWEEP
   0 (reads 1) and the pose fields sign-extended.
 - Address bits 1:0 ignored, writes to ID, STATUS and the results ignored,
-  and reads of eight unmapped addresses returning 0 after a write.
+  and reads of eight unmapped addresses returning 0 after a write. 0x098
+  was one of them in release 1.1 and holds STALL_CYCLES now, so 0x09C
+  takes its place.
 - A read and a write of one address taken at one lite edge, which returns
   the old value.
 - CTRL with all three start bits (SEL and MAP start, MATCH is refused with
@@ -154,7 +231,7 @@ taken no later than the first lite edge after the reset ends.
 
 In the core reset run, a reset during selection and map fill must end both
 phases with ERROR and irq and with no done bit, clear STATUS, FEAT_COUNT, MAP_COUNT, MAP_DROPPED,
-USED, SKIPPED, PASS_CYCLES and every sum, keep the configuration and pose,
+USED, SKIPPED, PASS_CYCLES, STALL_CYCLES and every sum, keep the configuration and pose,
 and leave m_feat_tvalid low. The same case is then played again without a
 register write and must give the model's values. A reset during a match pass
 is checked in the same way. A CTRL write of SEL_START whose AW and W are
@@ -219,7 +296,11 @@ script in tools/ (see tools/README.rst), with the models of tb/models. Their
 SRAMs drive X on the read data after an idle cycle, as the kit's view does,
 so a word that a stall fails to hold is seen as X in the compare. On one
 copy of the RTL both simulators gave the same PASS_CYCLES in every run
-(165 on collide, 1128 on dense, 7684 on the workload).
+(165 on collide, 1128 on dense, 7684 on the workload). On the RTL of the
+STALL_CYCLES ECO, the sign-off bench check (``--only design,bench`` on a
+configuration of the ECO's copy of the sources) and the four-state script
+printed the same PASS_CYCLES and STALL_CYCLES in every run (147 and 7 on
+collide, 1110 and 506 on dense, 7666 and 3494 on the workload).
 
 8. Checks seen to fail
 ======================
@@ -242,6 +323,33 @@ sum, seven runs failed on the datasheet's margin, for example
 ``PASS_CYCLES 165 outside [67, 163]`` on collide, while every word
 compared equal.
 
+The checks of STALL_CYCLES were run in the four-state simulator on copies
+of the cases, of the bench and of the ECO's RTL with one change each. Each
+copy failed the runs that the table gives with the message shown, and the
+unchanged copy passed all twelve.
+
+==============================================  ==========  ============================================================
+Change in the copy                              Runs        Message
+==============================================  ==========  ============================================================
+stalls.hex of collide removed                   collide     ``case collide: stalls.hex gives x stall cycles against a slot sum of 67 for 15 features``
+stall count and LANES 8 slot sum of dense       dense       ``dense STALL_CYCLES 506, expected 507``
+raised by one
+the bench compiled from another file name       collide     ``the bench source build/eco1/src/tb/bench_copy.sv does not end in tb/yangqin_lom_tb.sv, so its case folder is unknown``
+                                                (the only
+                                                run tried)
+the counter's clock gate enable without its     core_reset  ``STALL_CYCLES read in the first lite cycle after a core reset that follows a pass read 0x0000005b, expected 0x00000000``,
+rst_n term                                                  and ``(live count 1) read 0x00000001`` for the reset during a pass
+the stall OR as the counter's source, not held  map_full    ``STALL_CYCLES read 0x0000023d, expected 0x000000a4`` with the output buffer stall held
+to the busy level
+lite_rst_n clears the counter                   lite_reset  ``STALL_CYCLES read in the first lite cycle after a lite reset that follows a pass read 0x00000000, expected 0x00000005``
+the counter counts every cycle of a pass        all twelve  ``dense STALL_CYCLES 1110, expected 506``, ``live STALL_CYCLES 515 after 503, final count 506``, and in voxel
+                                                            ``PASS_CYCLES 1053 less STALL_CYCLES 1053 is -524 cycles beyond ISSUE per feature, outside [0, 96]``
+a refused MATCH_START clears the counter        dense       ``live STALL_CYCLES 6 after 255, final count 506``
+==============================================  ==========  ============================================================
+
+Two more changes of the RTL passed all twelve runs. They are listed in
+section 10.
+
 9. Coverage and mutants
 =======================
 
@@ -461,3 +569,20 @@ mut_attempt_108 gave these results.
   of a sum is not always a sum of whole products. The interface
   specification promises only that a two-word read is consistent, so the
   run checks the latch and not the live values.
+- The exact count of a pass that lite_rst_n cancels in the middle of a
+  stall is not checked. The lite reset run cancels the pass of stall_ends
+  between its two stalls, where the count is known, because the cycle in
+  which a pass's first slot starts is not specified. A copy of the ECO's
+  RTL whose counter was not held to the busy level, so that it can count
+  one cycle after the cancel, passed all twelve runs.
+- A counter fed by the stall OR is not told apart from one fed by the lanes'
+  stall while it counts only in the cycles of a pass, because the output
+  buffer stall never meets a match pass. A copy of the ECO's RTL with the
+  stall OR as the counter's source passed all twelve runs, and map_full
+  failed only once the busy term was also taken out (section 8).
+- The datasheet gives PASS_CYCLES as the slot sum plus a fixed pipeline
+  latency, and PASS_CYCLES less STALL_CYCLES as ISSUE per feature plus the
+  same latency. On the RTL of release 1.1 and of the ECO, PASS_CYCLES less
+  the slot sum is 80 on most cases but 75 on sel_lines5 and random_small,
+  76 on the workload and 23 on sel_none, so the bench holds PASS_CYCLES
+  less STALL_CYCLES to the margin of 96 cycles and not to one value.
diff --git a/tb/lom_tb_pkg.sv b/tb/lom_tb_pkg.sv
index 3b3fa54..c209d2b 100644
--- a/tb/lom_tb_pkg.sv
+++ b/tb/lom_tb_pkg.sv
@@ -28,6 +28,7 @@ package lom_tb_pkg;
   localparam logic [11:0] REG_USED            = 12'h08C;
   localparam logic [11:0] REG_SKIPPED         = 12'h090;
   localparam logic [11:0] REG_PASS_CYCLES     = 12'h094;
+  localparam logic [11:0] REG_STALL_CYCLES    = 12'h098;
   localparam logic [11:0] REG_JTJ0            = 12'h100;
   localparam logic [11:0] REG_JTR0            = 12'h1A8;
   localparam logic [11:0] REG_SUMS_END        = 12'h1D4;
@@ -133,7 +134,7 @@ package lom_tb_pkg;
   // --------------------------------------------------------------------------
 
   function automatic bit is_result(input logic [11:0] address);
-    return (address[11:2] >= REG_FEAT_COUNT[11:2] && address[11:2] <= REG_PASS_CYCLES[11:2])
+    return (address[11:2] >= REG_FEAT_COUNT[11:2] && address[11:2] <= REG_STALL_CYCLES[11:2])
         || (address[11:2] >= REG_JTJ0[11:2] && address[11:2] <= REG_SUMS_END[11:2]);
   endfunction
 
@@ -185,6 +186,7 @@ package lom_tb_pkg;
       REG_USED[11:2]:            return "USED";
       REG_SKIPPED[11:2]:         return "SKIPPED";
       REG_PASS_CYCLES[11:2]:     return "PASS_CYCLES";
+      REG_STALL_CYCLES[11:2]:    return "STALL_CYCLES";
       default: ;
     endcase
     if (is_pose(address)) begin
diff --git a/tb/yangqin_lom_tb.sv b/tb/yangqin_lom_tb.sv
index 14e7484..bedd731 100644
--- a/tb/yangqin_lom_tb.sv
+++ b/tb/yangqin_lom_tb.sv
@@ -15,6 +15,7 @@ module yangqin_lom_tb;
   localparam int     REG_WRITES     = 19;
   localparam int     RESULT_READS   = 59;
   localparam int     LANES          = 8;
+  localparam int     ISSUE          = 32 / LANES;
   localparam int     PASS_MARGIN    = 96;
   localparam int     IRQ_MARGIN     = 20;
   localparam longint WATCHDOG_EDGES = 400000;
@@ -273,19 +274,44 @@ module yangqin_lom_tb;
   logic [43:0] reg_writes    [REG_WRITES];
   logic [43:0] result_reads  [RESULT_READS];
   logic [31:0] case_counts   [8];
+  logic [31:0] case_stalls   [2];
   string       case_name;
 
   int point_count;
   int map_count;
   int feature_count;
   int slot_sum;
+  int stall_sum;
+
+  // The cases are read from tests/cases in the tree that holds this file,
+  // so that a copy of the sources placed below the project root reads its
+  // own cases and not those of the root.
+  localparam string BENCH_SOURCE = `__FILE__;
+  localparam string BENCH_PLACE  = "tb/yangqin_lom_tb.sv";
+
+  function automatic string case_root();
+    int cut;
+    cut = BENCH_SOURCE.len() - BENCH_PLACE.len();
+    if (cut < 0 || BENCH_SOURCE.substr(cut, BENCH_SOURCE.len() - 1) != BENCH_PLACE) begin
+      return "";
+    end
+    return cut == 0 ? "tests/cases/" : {BENCH_SOURCE.substr(0, cut - 1), "tests/cases/"};
+  endfunction
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    string root;
+    root = case_root();
+    if (root == "") begin
+      fail($sformatf("the bench source %s does not end in %s, so its case folder is unknown", BENCH_SOURCE, BENCH_PLACE));
+      finish_run();
+    end
+    folder = {root, name, "/"};
     case_name = name;
     foreach (case_counts[index]) case_counts[index] = 'x;
+    foreach (case_stalls[index]) case_stalls[index] = 'x;
     $readmemh({folder, "counts.hex"}, case_counts);
+    $readmemh({folder, "stalls.hex"}, case_stalls);
     $readmemh({folder, "regs.hex"}, reg_writes);
     $readmemh({folder, "points.hex"}, point_words);
     $readmemh({folder, "map.hex"}, map_words);
@@ -301,6 +327,15 @@ module yangqin_lom_tb;
     map_count     = int'(case_counts[2]);
     feature_count = int'(case_counts[3]);
     slot_sum      = int'(LANES == 8 ? case_counts[6] : case_counts[5]);
+    stall_sum     = int'(LANES == 8 ? case_stalls[1] : case_stalls[0]);
+
+    // A stall count that disagrees with the slot sum is a stale or missing
+    // stalls.hex, which two-state simulation reads as a number
+    if ($isunknown(case_stalls[1]) || stall_sum != slot_sum - ISSUE * feature_count) begin
+      fail($sformatf("case %s: stalls.hex gives %0d stall cycles against a slot sum of %0d for %0d features",
+                     name, case_stalls[LANES == 8 ? 1 : 0], slot_sum, feature_count));
+      finish_run();
+    end
   endtask
 
   // ==========================================================================
@@ -687,11 +722,29 @@ module yangqin_lom_tb;
     read_expect(REG_FEAT_COUNT, case_counts[7]);
   endtask
 
+  // STALL_CYCLES of a finished pass. PASS_CYCLES less STALL_CYCLES is
+  // ISSUE cycles per feature plus the pipeline latency, which the margin
+  // bounds. wanted is the model's count, or -1 where the model has none.
+  function automatic void check_stalls(input string what, input logic [31:0] cycles, input logic [31:0] stalls,
+                                       input int wanted);
+    longint latency;
+    if ($isunknown(stalls) || (wanted >= 0 && stalls !== 32'(wanted))) begin
+      fail($sformatf("%s STALL_CYCLES %0d, expected %0d", what, stalls, wanted));
+      return;
+    end
+    latency = longint'(cycles) - longint'(stalls) - longint'(ISSUE * feature_count);
+    if (latency < 0 || latency > PASS_MARGIN) begin
+      fail($sformatf("%s PASS_CYCLES %0d less STALL_CYCLES %0d is %0d cycles beyond ISSUE per feature, outside [0, %0d]",
+                     what, cycles, stalls, latency, PASS_MARGIN));
+    end
+  endfunction
+
   // Match pass timed against the interrupt. PASS_CYCLES lies within the
   // datasheet's margin over the model's slot sum, and within IRQ_MARGIN
   // below the clk cycles from the accepted start to the rise of irq.
   task automatic run_match(input bit figure, input bit check_slots = 1'b1);
     logic [31:0] cycles;
+    logic [31:0] stalls;
     logic [31:0] feat_total;
     longint      start;
     longint      irq_edge;
@@ -719,9 +772,11 @@ module yangqin_lom_tb;
       fail($sformatf("PASS_CYCLES %0d against %0d clk cycles from start to irq", cycles, irq_edge - start));
     end
     last_pass_cycles = cycles;
+    axi_read(REG_STALL_CYCLES, stalls);
+    check_stalls(case_name, cycles, stalls, check_slots ? stall_sum : -1);
     if (check_slots) begin
-      $display("INFO %s %s: PASS_CYCLES %0d, slot sum %0d, start to irq %0d", test_name, case_name,
-               cycles, slot_sum, irq_edge - start);
+      $display("INFO %s %s: PASS_CYCLES %0d, slot sum %0d, STALL_CYCLES %0d, start to irq %0d", test_name, case_name,
+               cycles, slot_sum, stalls, irq_edge - start);
     end
     if (figure) begin
       axi_read(REG_FEAT_COUNT, feat_total);
@@ -740,6 +795,8 @@ module yangqin_lom_tb;
       expect_word({case_name, " ", register_name(result_reads[index][43:32])}, data, result_reads[index][31:0]);
     end
     read_expect(REG_STATUS, 32'h0);
+    axi_read(REG_STALL_CYCLES, data);
+    expect_word({case_name, " STALL_CYCLES after the results"}, data, 32'(stall_sum));
   endtask
 
   // One case from configuration to results
@@ -814,12 +871,116 @@ module yangqin_lom_tb;
 
     run_match(1'b0);
     check_results();
+    test_outbuf_stall_after_pass();
+  endtask
+
+  // The sweep again after the pass, with the feature stream held until the
+  // output buffer has stopped the point stream for 400 cycles. That stall
+  // is not a lane's, so STALL_CYCLES keeps the pass's count.
+  task automatic test_outbuf_stall_after_pass();
+    localparam int HELD = 400;
+    logic [31:0] status;
+    int          last_sent;
+    int          still;
+    longint      start;
+    feat_hold = 1'b1;
+    start_monitor();
+    start_selection();
+    start     = edge_count;
+    last_sent = -1;
+    still     = 0;
+    while (still < HELD) begin
+      core_drive();
+      if (points_sent != last_sent) begin
+        last_sent = points_sent;
+        still     = 0;
+      end else begin
+        still++;
+      end
+      if (edge_count - start > longint'(8 * point_count + 4000)) begin
+        fail("the point stream never stopped while m_feat_tready was low");
+        break;
+      end
+    end
+    if (points_sent == 0 || points_sent >= point_count) begin
+      fail($sformatf("%0d of %0d points taken while m_feat_tready was low", points_sent, point_count));
+    end
+    axi_read(REG_STATUS, status);
+    if (status[SEL_BUSY] !== 1'b1) begin
+      fail($sformatf("STATUS 0x%08h: selection not busy while the output buffer stall holds", status));
+    end
+    read_expect(REG_STALL_CYCLES, 32'(stall_sum));
+    $display("INFO %s: point stream stopped at %0d of %0d points for %0d cycles after the pass", test_name,
+             points_sent, point_count, HELD);
+
+    feat_hold = 1'b0;
+    wait_events(4'b0001, 4'b0000, 8 * point_count + 4000);
+    check_selection();
+    stop_monitor();
+    read_expect(REG_STALL_CYCLES, 32'(stall_sum));
+    read_expect(REG_PASS_CYCLES, last_pass_cycles);
   endtask
 
   task automatic test_dense();
     ready_mode = READY_BURSTS;
     play_case("dense");
     ready_mode = READY_ALWAYS;
+    test_stalls_live();
+    test_stalls_refused();
+    play_case("stall_ends");
+  endtask
+
+  // The loaded case's pass again, with STALL_CYCLES read while it runs. The
+  // live count must rise and never exceed the final count. A MATCH_START
+  // refused half way must neither clear nor stop it, so the pass still ends
+  // with the model's count and its own PASS_CYCLES and sums.
+  task automatic test_stalls_live();
+    logic [31:0] count;
+    logic [31:0] previous;
+    logic [31:0] status;
+    int          reads;
+    int          rises;
+    bit          refused;
+    axi_write(REG_IRQ_STATUS, 32'hF);
+    axi_write(REG_CTRL, MATCH_START);
+    previous = '0;
+    reads    = 0;
+    rises    = 0;
+    refused  = 1'b0;
+    do begin
+      axi_read(REG_STALL_CYCLES, count);
+      reads++;
+      if ($isunknown(count) || count < previous || count > 32'(stall_sum)) begin
+        fail($sformatf("live STALL_CYCLES %0d after %0d, final count %0d", count, previous, stall_sum));
+      end
+      if (count > previous && count < 32'(stall_sum)) begin
+        rises++;
+      end
+      previous = count;
+      if (!refused && count >= 32'(stall_sum / 2)) begin
+        axi_write(REG_CTRL, MATCH_START);
+        refused = 1'b1;
+      end
+      axi_read(REG_STATUS, status);
+    end while (status[MATCH_BUSY] === 1'b1 && reads < 1000);
+    if (rises < 2 || !refused) begin
+      fail($sformatf("%0d reads during the pass saw the live count rise %0d times below the final %0d%s", reads,
+                     rises, stall_sum, refused ? "" : ", and none reached half of it"));
+    end
+    wait_events(4'b1100, 4'b0000, 4000);
+    read_expect(REG_PASS_CYCLES, last_pass_cycles);
+    check_results();
+    $display("INFO %s: %0d reads of STALL_CYCLES during the pass, %0d below the final count and rising", test_name,
+             reads, rises);
+  endtask
+
+  // MATCH_START refused during map fill leaves both counts of the last pass
+  task automatic test_stalls_refused();
+    start_map();
+    axi_write(REG_CTRL, MATCH_START);
+    wait_events(4'b1010, 4'b0000, 8 * map_count + 4000);
+    read_expect(REG_STALL_CYCLES, 32'(stall_sum));
+    read_expect(REG_PASS_CYCLES, last_pass_cycles);
   endtask
 
   task automatic test_collide();
@@ -844,18 +1005,21 @@ module yangqin_lom_tb;
   // every point and map word by 2^k and raising VOXEL_SHIFT by k keeps
   // every voxel, bucket, usable point and distance order. Selection reads
   // only the range, so the features scale with the points. USED, SKIPPED,
-  // MAP_COUNT, MAP_DROPPED and PASS_CYCLES must not change with the shift.
+  // MAP_COUNT, MAP_DROPPED, PASS_CYCLES and STALL_CYCLES must not change
+  // with the shift.
   // The map is the sweep's own features, each with six neighbours one unit
   // away, so that points are usable down to VOXEL_SHIFT 2.
   task automatic test_voxel();
-    localparam logic [11:0] COUNTERS [5] = '{REG_MAP_COUNT, REG_MAP_DROPPED, REG_USED, REG_SKIPPED, REG_PASS_CYCLES};
+    localparam int          COUNTED = 6;
+    localparam logic [11:0] COUNTERS [COUNTED] = '{REG_MAP_COUNT, REG_MAP_DROPPED, REG_USED, REG_SKIPPED, REG_PASS_CYCLES,
+                                                   REG_STALL_CYCLES};
     localparam int          NEIGHBOURS = 6;
     logic [64:0] base_points   [MAX_POINTS];
     logic [64:0] base_map      [MAX_MAP];
     logic [64:0] base_features [MAX_FEATURES];
     logic [64:0] word;
-    logic [31:0] reference [5];
-    logic [31:0] measured [5];
+    logic [31:0] reference [COUNTED];
+    logic [31:0] measured [COUNTED];
     int          scale;
 
     load_case("dense");
@@ -906,7 +1070,7 @@ module yangqin_lom_tb;
       wait_events(4'b0010, 4'b0000, 8 * map_count + 4000);
       run_match(1'b0, 1'b0);
 
-      for (int index = 0; index < 5; index++) begin
+      for (int index = 0; index < COUNTED; index++) begin
         axi_read(COUNTERS[index], measured[index]);
         if (shift == 5) begin
           reference[index] = measured[index];
@@ -915,12 +1079,15 @@ module yangqin_lom_tb;
                                 shift, scale), measured[index], reference[index]);
         end
       end
-      $display("INFO %s: VOXEL_SHIFT %0d, coordinates times %0d: MAP_COUNT %0d MAP_DROPPED %0d USED %0d SKIPPED %0d PASS_CYCLES %0d",
-               test_name, shift, scale, measured[0], measured[1], measured[2], measured[3], measured[4]);
+      $display("INFO %s: VOXEL_SHIFT %0d, coordinates times %0d: MAP_COUNT %0d MAP_DROPPED %0d USED %0d SKIPPED %0d PASS_CYCLES %0d STALL_CYCLES %0d",
+               test_name, shift, scale, measured[0], measured[1], measured[2], measured[3], measured[4], measured[5]);
     end
     if (reference[2] == 0) begin
       fail("no feature was fitted, so the shift series judged no usable point");
     end
+    if (reference[5] == 0) begin
+      fail("no lane stalled at VOXEL_SHIFT 5, so the shift series judged no stall count");
+    end
   endtask
 
   // Offsets (x, y, z) of the six map neighbours of a feature
@@ -1037,10 +1204,11 @@ module yangqin_lom_tb;
 
   // dense matched at 16 translations near its own, then mirrored at the
   // mirrored translations. The block is compared with itself under the sign
-  // rule, which covers far more fits than the cases do.
+  // rule, which covers far more fits than the cases do. The translation of
+  // offset (0, 0) is the case's own, where the model's stall count holds.
   task automatic test_mirror_poses();
     localparam int POSES = 16;
-    localparam int WORDS = RESULT_READS + 1;
+    localparam int WORDS = RESULT_READS + 2;
     logic [31:0] record [POSES][WORDS];
     logic [31:0] data;
     logic [15:0] base_t [3];
@@ -1081,12 +1249,12 @@ module yangqin_lom_tb;
         axi_write(REG_CTRL, MATCH_START);
         wait_events(4'b0100, 4'b0000, 4 * slot_sum + 4000);
         for (int index = 0; index < WORDS; index++) begin
-          axi_read(index < RESULT_READS ? result_reads[index][43:32] : REG_PASS_CYCLES, data);
+          axi_read(pose_word(index), data);
           if (mirrored == 0) begin
             record[pose][index] = data;
-          end else if (index < 5 || index == RESULT_READS) begin
-            expect_word($sformatf("%s at mirrored pose %0d", index < 5 ? register_name(result_reads[index][43:32]) : "PASS_CYCLES",
-                                  pose), data, record[pose][index]);
+          end else if (index < 5 || index >= RESULT_READS) begin
+            expect_word($sformatf("%s at mirrored pose %0d", register_name(pose_word(index)), pose), data,
+                        record[pose][index]);
           end else if (index % 2 == 0) begin
             wanted = {record[pose][index][15:0], record[pose][index - 1]};
             if (mirror_negates((index - 5) / 2)) begin
@@ -1101,11 +1269,23 @@ module yangqin_lom_tb;
             low = data;
           end
         end
+        if (mirrored == 0) begin
+          check_stalls($sformatf("dense at pose %0d", pose), record[pose][RESULT_READS], record[pose][RESULT_READS + 1],
+                       pose_offset(pose, 0) == 0 && pose_offset(pose, 1) == 0 ? stall_sum : -1);
+        end
       end
     end
     $display("INFO %s: dense matched at %0d translations and at their mirrors", test_name, POSES);
   endtask
 
+  // Registers read after each pass of the pose sweep
+  function automatic logic [11:0] pose_word(input int index);
+    if (index < RESULT_READS) begin
+      return result_reads[index][43:32];
+    end
+    return index == RESULT_READS ? REG_PASS_CYCLES : REG_STALL_CYCLES;
+  endfunction
+
   // Register file against the interface specification
   task automatic test_regs();
     logic [31:0] data;
@@ -1117,6 +1297,7 @@ module yangqin_lom_tb;
     read_expect(REG_ID, ID_VALUE);
     read_expect(REG_STATUS, 32'h0);
     read_expect(REG_IRQ_STATUS, 32'h0);
+    read_expect(REG_STALL_CYCLES, 32'h0);
     for (int index = 0; index < RW_COUNT; index++) begin
       address = rw_address(index);
       stored[index] = rw_reset(address);
@@ -1126,8 +1307,9 @@ module yangqin_lom_tb;
       fail("irq high after reset");
     end
 
-    // Unmapped addresses
-    unmapped = '{12'h030, 12'h03C, 12'h070, 12'h07C, 12'h098, 12'h0FC, 12'h1D8, 12'hFFC};
+    // Unmapped addresses. 0x098 was unmapped in release 1.1 and now holds
+    // STALL_CYCLES, so 0x09C takes its place above the last result.
+    unmapped = '{12'h030, 12'h03C, 12'h070, 12'h07C, 12'h09C, 12'h0FC, 12'h1D8, 12'hFFC};
     foreach (unmapped[index]) begin
       axi_write(unmapped[index], 32'hFFFF_FFFF);
       read_expect(unmapped[index], 32'h0);
@@ -1200,7 +1382,7 @@ module yangqin_lom_tb;
     read_expect(REG_ID, ID_VALUE);
     axi_write(REG_STATUS, 32'hFFFF_FFFF);
     read_expect(REG_STATUS, 32'h0);
-    for (logic [11:0] result = REG_FEAT_COUNT; result <= REG_PASS_CYCLES; result += 12'h4) begin
+    for (logic [11:0] result = REG_FEAT_COUNT; result <= REG_STALL_CYCLES; result += 12'h4) begin
       axi_write(result, 32'hFFFF_FFFF);
       read_expect(result, 32'h0);
     end
@@ -1389,6 +1571,7 @@ module yangqin_lom_tb;
     end
     axi_write(REG_IRQ_STATUS, 32'hF);
     axi_write(REG_IRQ_ENABLE, 32'hF);
+    read_expect(REG_STALL_CYCLES, 32'(stall_sum));
   endtask
 
   // Reads and writes while a match pass runs. A pass replayed from the same
@@ -1585,7 +1768,7 @@ module yangqin_lom_tb;
     logic [31:0] data;
     axi_read(REG_STATUS, data);
     expect_word("STATUS after core reset", data, 32'h0);
-    for (logic [11:0] address = REG_FEAT_COUNT; address <= REG_PASS_CYCLES; address += 12'h4) begin
+    for (logic [11:0] address = REG_FEAT_COUNT; address <= REG_STALL_CYCLES; address += 12'h4) begin
       read_expect(address, 32'h0);
     end
     for (logic [11:0] address = REG_JTJ0; address <= REG_SUMS_END; address += 12'h4) begin
@@ -1652,6 +1835,57 @@ module yangqin_lom_tb;
     read_expect(REG_STATUS, 32'h0);
 
     play_case_again();
+    test_core_reset_stalls();
+  endtask
+
+  // A core reset after a pass that stalled, and one during a pass once its
+  // live count is above 0. Each must clear STALL_CYCLES by the first read
+  // that the port takes after it, which the counter's clock gate would
+  // otherwise hold.
+  task automatic test_core_reset_stalls();
+    logic [31:0] data;
+    logic [31:0] live;
+    if (stall_sum == 0) begin
+      fail($sformatf("case %s has no stall, so the core reset finds no count to clear", case_name));
+    end
+    pulse_reset(1'b1, REG_STALL_CYCLES, data);
+    expect_word("STALL_CYCLES read in the first lite cycle after a core reset that follows a pass", data, 32'h0);
+    check_core_cleared();
+
+    play_case_again();
+    axi_write(REG_IRQ_STATUS, 32'hF);
+    axi_write(REG_CTRL, MATCH_START);
+    wait_live_stalls(1'b0, live);
+    pulse_reset(1'b1, REG_STALL_CYCLES, data);
+    expect_word($sformatf("STALL_CYCLES read in the first lite cycle after a core reset during a pass (live count %0d)", live),
+                data, 32'h0);
+    wait_events(4'b1000, 4'b0000, 100);
+    check_core_cleared();
+  endtask
+
+  // STALL_CYCLES read during a pass until it is above 0, and with settled
+  // until two reads in a row agree. No read may exceed the model's count of
+  // the whole pass.
+  task automatic wait_live_stalls(input bit settled, output logic [31:0] count);
+    logic [31:0] previous;
+    int          reads;
+    bit          done;
+    previous = '0;
+    reads    = 0;
+    done     = 1'b0;
+    while (!done) begin
+      axi_read(REG_STALL_CYCLES, count);
+      reads++;
+      if ($isunknown(count) || count < previous || count > 32'(stall_sum)) begin
+        fail($sformatf("live STALL_CYCLES %0d after %0d, final count %0d", count, previous, stall_sum));
+      end
+      done     = count != 0 && (!settled || count == previous);
+      previous = count;
+      if (!done && reads >= 100) begin
+        fail($sformatf("STALL_CYCLES still %0d after %0d reads during the pass of %s", count, reads, case_name));
+        finish_run();
+      end
+    end
   endtask
 
   // Replays the loaded case without writing its registers
@@ -1722,13 +1956,44 @@ module yangqin_lom_tb;
     check_results();
 
     test_restart();
+    test_lite_reset_stalls();
+  endtask
+
+  // stall_ends stalls in its first and last features alone. Its count must
+  // stand through a lite reset after the pass, and a pass cancelled between
+  // the two stalls must keep the first feature's count from then on.
+  task automatic test_lite_reset_stalls();
+    logic [31:0] data;
+    logic [31:0] reached;
+    logic [31:0] status;
+    play_case("stall_ends");
+    pulse_reset(1'b0, REG_STALL_CYCLES, data);
+    expect_word("STALL_CYCLES read in the first lite cycle after a lite reset that follows a pass", data,
+                32'(stall_sum));
+
+    write_case_registers();
+    axi_write(REG_CTRL, MATCH_START);
+    wait_live_stalls(1'b1, reached);
+    pulse_reset(1'b0, REG_STALL_CYCLES, data);
+    expect_word("STALL_CYCLES read in the first lite cycle after a lite reset during a pass", data, reached);
+    if (reached >= 32'(stall_sum)) begin
+      fail($sformatf("STALL_CYCLES %0d before the lite reset, so the reset did not fall between the stalls of %s",
+                     reached, case_name));
+    end
+    repeat (4 * slot_sum + 200) core_drive();
+    read_expect(REG_STALL_CYCLES, reached);
+    axi_read(REG_STATUS, status);
+    expect_word("STATUS after a lite reset during a pass", status, 32'h0);
+    read_expect(REG_IRQ_STATUS, 32'h0);
+    $display("INFO %s: pass of %s cancelled at STALL_CYCLES %0d of %0d, count kept", test_name, case_name, reached,
+             stall_sum);
   endtask
 
   // A pass cancelled by a lite reset of one lite cycle and started again at
   // once must give the sums of an undisturbed pass at the same settings.
   // dense keeps every lane reading when the reset lands.
   task automatic test_restart();
-    logic [31:0] clean [RESULT_READS + 1];
+    logic [31:0] clean [RESULT_READS + 2];
     logic [31:0] data;
     logic [31:0] status;
     int          attempts;
@@ -1752,6 +2017,8 @@ module yangqin_lom_tb;
       axi_read(result_reads[index][43:32], clean[index]);
     end
     axi_read(REG_PASS_CYCLES, clean[RESULT_READS]);
+    axi_read(REG_STALL_CYCLES, clean[RESULT_READS + 1]);
+    check_stalls("dense at the reset settings", clean[RESULT_READS], clean[RESULT_READS + 1], -1);
 
     for (int offset = 40; offset < 70; offset += 9) begin
       axi_write(REG_CTRL, MATCH_START);
@@ -1774,6 +2041,7 @@ module yangqin_lom_tb;
                     data, clean[index]);
       end
       read_expect(REG_PASS_CYCLES, clean[RESULT_READS]);
+      read_expect(REG_STALL_CYCLES, clean[RESULT_READS + 1]);
       $display("INFO %s: pass cancelled at cycle %0d and started again, %0d start writes", test_name, offset, attempts);
     end
   endtask
