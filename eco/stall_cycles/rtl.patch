diff --git a/rtl/lom_control.sv b/rtl/lom_control.sv
index 3ce8be9..a257d96 100644
--- a/rtl/lom_control.sv
+++ b/rtl/lom_control.sv
@@ -1,10 +1,11 @@
 // ============================================================================
-// lom_control.sv : phase commands, busy levels and pass timer
+// lom_control.sv : phase commands, busy levels, pass and stall counters
 // ============================================================================
 
 module lom_control (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        lite_reset,
   input  logic [2:0]  command_toggle,
   output logic [2:0]  phase_busy,
@@ -18,7 +19,9 @@ module lom_control (
   input  logic        sel_done,
   input  logic        map_done,
   input  logic        match_done,
-  output logic [31:0] pass_cycles
+  input  logic        stall_count_src,
+  output logic [31:0] pass_cycles,
+  output logic [31:0] stall_cycles
 );
 
   localparam int SEL   = 0;
@@ -147,4 +150,36 @@ module lom_control (
     end
   end
 
+  // ==========================================================================
+  // Stall counter
+  // ==========================================================================
+
+  logic stall_restart;
+  logic stall_seen;
+  logic stall_clk;
+
+  // rst_n opens the gate, because the synchronous reset would otherwise
+  // reach the gated flops only in a stall.
+  assign stall_restart = match_start | ~rst_n;
+
+  // The copy can still be high in the cycle after lite_reset cancels a
+  // pass, when phase_busy[MATCH] has already dropped. It is therefore
+  // counted only under the busy level that the pass timer counts under.
+  assign stall_seen = stall_count_src & phase_busy[MATCH];
+
+  lom_clock_gate u_stall_gate (
+    .clk       (clk),
+    .enable    (stall_seen | stall_restart),
+    .scan_en   (scan_en),
+    .gated_clk (stall_clk)
+  );
+
+  always_ff @(posedge stall_clk) begin
+    if (stall_restart) begin
+      stall_cycles <= '0;
+    end else begin
+      stall_cycles <= stall_cycles + 32'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/lom_match.sv b/rtl/lom_match.sv
index b38febe..82adc9d 100644
--- a/rtl/lom_match.sv
+++ b/rtl/lom_match.sv
@@ -32,6 +32,7 @@ module lom_match #(
   input  logic [127:0]                          fs_rd_data,
 
   output logic [lom_pkg::STALL_COPIES-1:0]      match_stall_src,
+  output logic                                  stall_count_src,
   input  logic [lom_pkg::STALL_COPIES-1:0]      outbuf_stall_src,
 
   output logic                                  fit_valid,
@@ -146,6 +147,7 @@ module lom_match #(
     .fit_busy        (fit_busy),
     .outbuf_stall    (outbuf_stall),
     .match_stall_src (match_stall_src),
+    .stall_count_src (stall_count_src),
     .issue_count     (issue_count),
     .pass_flushed    (pass_flushed),
     .pass_active     (pass_active),
diff --git a/rtl/lom_match_control.sv b/rtl/lom_match_control.sv
index 01b9234..e46732a 100644
--- a/rtl/lom_match_control.sv
+++ b/rtl/lom_match_control.sv
@@ -18,6 +18,7 @@ module lom_match_control #(
 
   input  logic                                  outbuf_stall,
   output logic [lom_pkg::STALL_COPIES-1:0]      match_stall_src,
+  output logic                                  stall_count_src,
 
   input  logic [lom_pkg::BANKS-1:0][3:0]        issue_count,
   input  logic                                  pass_flushed,
@@ -174,6 +175,21 @@ module lom_match_control #(
     assign match_stall_src[region] = source;
   end
 
+  // The stall counter takes a copy of its own, so that it loads no stall OR.
+  // Its name stays outside g_stall_copy, which the stall timing check takes
+  // as the set of stall sources.
+  (* keep *) logic stall_count_source;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_count_source <= 1'b0;
+    end else begin
+      stall_count_source <= stall_next;
+    end
+  end
+
+  assign stall_count_src = stall_count_source;
+
   // --------------------------------------------------------------------------
   // Lane start, settle and clear copies
   // --------------------------------------------------------------------------
diff --git a/rtl/lom_pkg.sv b/rtl/lom_pkg.sv
index fca9759..c25f99c 100644
--- a/rtl/lom_pkg.sv
+++ b/rtl/lom_pkg.sv
@@ -40,6 +40,7 @@ package lom_pkg;
   localparam logic [11:0] ADDR_USED            = 12'h08C;
   localparam logic [11:0] ADDR_SKIPPED         = 12'h090;
   localparam logic [11:0] ADDR_PASS_CYCLES     = 12'h094;
+  localparam logic [11:0] ADDR_STALL_CYCLES    = 12'h098;
   localparam logic [11:0] ADDR_JTJ0            = 12'h100;
   localparam logic [11:0] ADDR_JTR0            = 12'h1A8;
 
diff --git a/rtl/lom_regs.sv b/rtl/lom_regs.sv
index 92a55ea..7678e54 100644
--- a/rtl/lom_regs.sv
+++ b/rtl/lom_regs.sv
@@ -49,6 +49,7 @@ module lom_regs (
   input  logic [10:0]         used_count,
   input  logic [10:0]         skipped_count,
   input  logic [31:0]         pass_cycles,
+  input  logic [31:0]         stall_cycles,
   input  logic [20:0][47:0]   jtj,
   input  logic [5:0][47:0]    jtr
 );
@@ -390,6 +391,7 @@ module lom_regs (
         ADDR_USED:            read_value = {21'd0, used_count};
         ADDR_SKIPPED:         read_value = {21'd0, skipped_count};
         ADDR_PASS_CYCLES:     read_value = pass_cycles;
+        ADDR_STALL_CYCLES:    read_value = stall_cycles;
         default:              read_value = '0;
       endcase
     end
diff --git a/rtl/yangqin_lom.sv b/rtl/yangqin_lom.sv
index 76caa70..1c68e03 100644
--- a/rtl/yangqin_lom.sv
+++ b/rtl/yangqin_lom.sv
@@ -75,6 +75,7 @@ module yangqin_lom #(
   logic [2:0]         done_toggle;
   logic               error_toggle;
   logic [31:0]        pass_cycles;
+  logic [31:0]        stall_cycles;
 
   // Phase pulses
   logic               sel_start;
@@ -100,6 +101,7 @@ module yangqin_lom #(
   // Stall sources
   logic [COPIES-1:0]  match_stall_src;
   logic [COPIES-1:0]  outbuf_stall_src;
+  logic               stall_count_src;
 
   // Match to fit
   logic                   fit_valid;
@@ -175,27 +177,31 @@ module yangqin_lom #(
     .used_count          (used_count),
     .skipped_count       (skipped_count),
     .pass_cycles         (pass_cycles),
+    .stall_cycles        (stall_cycles),
     .jtj                 (jtj),
     .jtr                 (jtr)
   );
 
   lom_control u_control (
-    .clk            (clk),
-    .rst_n          (rst_n),
-    .lite_reset     (lite_reset),
-    .command_toggle (command_toggle),
-    .phase_busy     (phase_busy),
-    .core_reset     (core_reset),
-    .done_toggle    (done_toggle),
-    .error_toggle   (error_toggle),
-    .sel_start      (sel_start),
-    .map_start      (map_start),
-    .match_start    (match_start),
-    .match_abort    (match_abort),
-    .sel_done       (sel_done),
-    .map_done       (map_done),
-    .match_done     (match_done),
-    .pass_cycles    (pass_cycles)
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .lite_reset      (lite_reset),
+    .command_toggle  (command_toggle),
+    .phase_busy      (phase_busy),
+    .core_reset      (core_reset),
+    .done_toggle     (done_toggle),
+    .error_toggle    (error_toggle),
+    .sel_start       (sel_start),
+    .map_start       (map_start),
+    .match_start     (match_start),
+    .match_abort     (match_abort),
+    .sel_done        (sel_done),
+    .map_done        (map_done),
+    .match_done      (match_done),
+    .stall_count_src (stall_count_src),
+    .pass_cycles     (pass_cycles),
+    .stall_cycles    (stall_cycles)
   );
 
   // ==========================================================================
@@ -287,6 +293,7 @@ module yangqin_lom #(
     .fs_rd_data       (fs_rd_data),
     .match_stall_src  (match_stall_src),
     .outbuf_stall_src (outbuf_stall_src),
+    .stall_count_src  (stall_count_src),
     .fit_valid        (fit_valid),
     .fit_type         (fit_type),
     .fit_q            (fit_q),
