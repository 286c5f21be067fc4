diff --git a/rtl/lom_map_store.sv b/rtl/lom_map_store.sv
index 0816a0d..120e8a5 100644
--- a/rtl/lom_map_store.sv
+++ b/rtl/lom_map_store.sv
@@ -17,6 +17,7 @@ module lom_map_store (
   input  logic [3:0]                              cfg_voxel_shift,
   output logic [11:0]                             map_count,
   output logic [15:0]                             map_dropped,
+  output logic                                    map_drop_flag,
 
   output logic [lom_pkg::BANKS*32-1:0][3:0]       bucket_count,
 
@@ -177,6 +178,16 @@ module lom_map_store (
     end
   end
 
+  // Set by every drop, counted or not, so it equals MAP_DROPPED not zero:
+  // a drop that the saturated counter does not count finds it non-zero.
+  always_ff @(posedge clk) begin
+    if (!rst_n || map_start) begin
+      map_drop_flag <= 1'b0;
+    end else if (hash_valid && bucket_full) begin
+      map_drop_flag <= 1'b1;
+    end
+  end
+
   // ==========================================================================
   // Bank write request
   // ==========================================================================
diff --git a/rtl/lom_match.sv b/rtl/lom_match.sv
index 82adc9d..291e7e0 100644
--- a/rtl/lom_match.sv
+++ b/rtl/lom_match.sv
@@ -26,6 +26,7 @@ module lom_match #(
   input  logic [10:0]                           feat_count,
   output logic [11:0]                           map_count,
   output logic [15:0]                           map_dropped,
+  output logic                                  map_drop_flag,
 
   output logic                                  fs_rd_en,
   output logic [8:0]                            fs_rd_addr,
@@ -123,6 +124,7 @@ module lom_match #(
     .cfg_voxel_shift (cfg_voxel_shift),
     .map_count       (map_count),
     .map_dropped     (map_dropped),
+    .map_drop_flag   (map_drop_flag),
     .bucket_count    (bucket_count),
     .lane_ce         (lane_ce),
     .lane_addr       (lane_addr),
diff --git a/rtl/lom_pkg.sv b/rtl/lom_pkg.sv
index c25f99c..eed1caa 100644
--- a/rtl/lom_pkg.sv
+++ b/rtl/lom_pkg.sv
@@ -44,6 +44,6 @@ package lom_pkg;
   localparam logic [11:0] ADDR_JTJ0            = 12'h100;
   localparam logic [11:0] ADDR_JTR0            = 12'h1A8;
 
-  localparam logic [31:0] BLOCK_ID             = 32'h4C4F_4D01;
+  localparam logic [31:0] BLOCK_ID             = 32'h4C4F_4D02;
 
 endpackage
diff --git a/rtl/lom_regs.sv b/rtl/lom_regs.sv
index 7678e54..fc54178 100644
--- a/rtl/lom_regs.sv
+++ b/rtl/lom_regs.sv
@@ -46,6 +46,7 @@ module lom_regs (
   input  logic [10:0]         feat_count,
   input  logic [11:0]         map_count,
   input  logic [15:0]         map_dropped,
+  input  logic                map_drop_flag,
   input  logic [10:0]         used_count,
   input  logic [10:0]         skipped_count,
   input  logic [31:0]         pass_cycles,
@@ -142,10 +143,10 @@ module lom_regs (
     return result;
   endfunction
 
-  logic [3:0] irq_clear;
+  logic [4:0] irq_clear;
   logic       unused_address_bits;
 
-  assign irq_clear           = w_data[3:0] & {4{w_strb[0]}};
+  assign irq_clear           = w_data[4:0] & {5{w_strb[0]}};
   assign unused_address_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};
 
   logic write_ctrl;
@@ -258,17 +259,21 @@ module lom_regs (
 
   logic [3:0] event_seen;
   logic [3:0] event_new;
-  logic [3:0] irq_status;
-  logic [3:0] irq_status_next;
-  logic [3:0] irq_enable;
-  logic [3:0] irq_enable_next;
+  logic [4:0] irq_status;
+  logic [4:0] irq_status_next;
+  logic [4:0] irq_enable;
+  logic [4:0] irq_enable_next;
 
   assign event_new = {error_toggle, done_toggle} ^ event_seen;
 
   // An event wins over a write-1-to-clear of the same bit
-  assign irq_status_next = (irq_status & ~(irq_clear & {4{write_irq_status}})) | event_new;
+  assign irq_status_next[3:0] = (irq_status[3:0] & ~(irq_clear[3:0] & {4{write_irq_status}})) | event_new;
 
-  assign irq_enable_next = write_irq_enable ? 4'(merge({28'd0, irq_enable}, w_data, w_strb)) : irq_enable;
+  // MAP_DROP takes the map-done event itself, not a rising MAP_DONE, so a
+  // fill that ends while MAP_DONE is still set raises it again.
+  assign irq_status_next[4] = (irq_status[4] & ~(irq_clear[4] & write_irq_status)) | (event_new[1] & map_drop_flag);
+
+  assign irq_enable_next = write_irq_enable ? 5'(merge({27'd0, irq_enable}, w_data, w_strb)) : irq_enable;
 
   always_ff @(posedge lite_clk) begin
     if (!lite_rst_n) begin
@@ -376,8 +381,8 @@ module lom_regs (
       case ({read_word, 2'b00})
         ADDR_ID:              read_value = BLOCK_ID;
         ADDR_STATUS:          read_value = {23'd0, core_reset, 5'd0, phase_busy};
-        ADDR_IRQ_STATUS:      read_value = {28'd0, irq_status};
-        ADDR_IRQ_ENABLE:      read_value = {28'd0, irq_enable};
+        ADDR_IRQ_STATUS:      read_value = {27'd0, irq_status};
+        ADDR_IRQ_ENABLE:      read_value = {27'd0, irq_enable};
         ADDR_VOXEL_SHIFT:     read_value = {28'd0, cfg_voxel_shift};
         ADDR_LINES_PER_SWEEP: read_value = {24'd0, cfg_lines_per_sweep};
         ADDR_LINE_CAP:        read_value = {21'd0, cfg_line_cap};
diff --git a/rtl/yangqin_lom.sv b/rtl/yangqin_lom.sv
index 1c68e03..ce9d8d2 100644
--- a/rtl/yangqin_lom.sv
+++ b/rtl/yangqin_lom.sv
@@ -125,6 +125,7 @@ module yangqin_lom #(
   // Results
   logic [11:0]        map_count;
   logic [15:0]        map_dropped;
+  logic               map_drop_flag;
   logic [20:0][47:0]  jtj;
   logic [5:0][47:0]   jtr;
   logic [10:0]        used_count;
@@ -174,6 +175,7 @@ module yangqin_lom #(
     .feat_count          (feat_count),
     .map_count           (map_count),
     .map_dropped         (map_dropped),
+    .map_drop_flag       (map_drop_flag),
     .used_count          (used_count),
     .skipped_count       (skipped_count),
     .pass_cycles         (pass_cycles),
@@ -288,6 +290,7 @@ module yangqin_lom #(
     .feat_count       (feat_count),
     .map_count        (map_count),
     .map_dropped      (map_dropped),
+    .map_drop_flag    (map_drop_flag),
     .fs_rd_en         (fs_rd_en),
     .fs_rd_addr       (fs_rd_addr),
     .fs_rd_data       (fs_rd_data),
