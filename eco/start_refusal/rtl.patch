diff --git a/rtl/lom_pkg.sv b/rtl/lom_pkg.sv
index eed1caa..579eef3 100644
--- a/rtl/lom_pkg.sv
+++ b/rtl/lom_pkg.sv
@@ -44,6 +44,6 @@ package lom_pkg;
   localparam logic [11:0] ADDR_JTJ0            = 12'h100;
   localparam logic [11:0] ADDR_JTR0            = 12'h1A8;
 
-  localparam logic [31:0] BLOCK_ID             = 32'h4C4F_4D02;
+  localparam logic [31:0] BLOCK_ID             = 32'h4C4F_4D03;
 
 endpackage
diff --git a/rtl/lom_regs.sv b/rtl/lom_regs.sv
index fc54178..60b89a8 100644
--- a/rtl/lom_regs.sv
+++ b/rtl/lom_regs.sv
@@ -249,10 +249,28 @@ module lom_regs (
   // Commands and events
   // ==========================================================================
 
+  // A start whose AW or W was taken at a lite edge that sampled core_rst_n
+  // low is refused here with ERROR. The core samples the command one clk
+  // cycle after the write, when a short core reset may already have ended.
+  logic taken_in_reset;
+  logic start_write;
+  logic start_refused;
+
+  always_ff @(posedge lite_clk) begin
+    if (!lite_rst_n) begin
+      taken_in_reset <= 1'b0;
+    end else begin
+      taken_in_reset <= ((aw_take | w_take) & ~core_rst_n) | (taken_in_reset & ~write_go);
+    end
+  end
+
+  assign start_write   = write_ctrl & w_strb[0];
+  assign start_refused = start_write & taken_in_reset & (|w_data[2:0]);
+
   always_ff @(posedge lite_clk) begin
     if (!lite_rst_n) begin
       command_toggle <= '0;
-    end else if (write_ctrl & w_strb[0]) begin
+    end else if (start_write & ~taken_in_reset) begin
       command_toggle <= command_toggle ^ w_data[2:0];
     end
   end
@@ -267,7 +285,8 @@ module lom_regs (
   assign event_new = {error_toggle, done_toggle} ^ event_seen;
 
   // An event wins over a write-1-to-clear of the same bit
-  assign irq_status_next[3:0] = (irq_status[3:0] & ~(irq_clear[3:0] & {4{write_irq_status}})) | event_new;
+  assign irq_status_next[3:0] = (irq_status[3:0] & ~(irq_clear[3:0] & {4{write_irq_status}})) | event_new
+                                | {start_refused, 3'b000};
 
   // MAP_DROP takes the map-done event itself, not a rising MAP_DONE, so a
   // fill that ends while MAP_DONE is still set raises it again.
