diff -ru a/rtl/sod_core_regs.sv b/rtl/sod_core_regs.sv
--- a/rtl/sod_core_regs.sv
+++ b/rtl/sod_core_regs.sv
@@ -28,11 +28,15 @@
   output logic [3:0]   slip_start,
   input  logic [3:0]   drop_event,
   input  logic [127:0] lqm_low,
-  input  logic [127:0] lqm_mag
+  input  logic [127:0] lqm_mag,
+  output logic [19:0]  alarm_limit,
+  input  logic [3:0]   alarm_set
 );
 
   localparam logic [5:0] STREAM_CTRL = 6'h00;
   localparam logic [5:0] LQM_CTRL = 6'h01;
+  localparam logic [5:0] ALARM_LIMIT = 6'h02;
+  localparam logic [5:0] ALARM = 6'h03;
   localparam logic [5:0] SLIP_BASE = 6'h04;
   localparam logic [5:0] DROP_BASE = 6'h08;
   localparam logic [5:0] LQM_BASE = 6'h10;
@@ -91,6 +95,30 @@
     end
   end
 
+  // Link-quality alarm
+  // A period end in the cycle of a clearing write sets its bit after the
+  // clear, so no alarm is lost.
+  logic [3:0]  alarm;
+  logic [3:0]  alarm_clear;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [31:0] alarm_limit_next;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign alarm_limit_next = merge_bytes({12'd0, alarm_limit}, write_data, write_strobe);
+  assign alarm_clear = (write_now & (word_offset == ALARM) & write_strobe[0]) ? write_data[3:0] : 4'd0;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      alarm_limit <= 20'hFFFFF;
+      alarm       <= 4'd0;
+    end else begin
+      if (write_now & (word_offset == ALARM_LIMIT)) begin
+        alarm_limit <= alarm_limit_next[19:0];
+      end
+      alarm <= (alarm & ~alarm_clear) | alarm_set;
+    end
+  end
+
   // Slip and drop registers per lane
   // A drop event in the cycle of a clearing write counts after the clear, so
   // no dropped window goes uncounted.
@@ -141,6 +169,12 @@
     if (word_offset == LQM_CTRL) begin
       read_data = lqm_ctrl_word;
     end
+    if (word_offset == ALARM_LIMIT) begin
+      read_data = {12'd0, alarm_limit};
+    end
+    if (word_offset == ALARM) begin
+      read_data = {28'd0, alarm};
+    end
     for (int n = 0; n < 4; n++) begin
       if (word_offset == SLIP_BASE + 6'(n)) begin
         read_data = {20'd0, slip_value[12 * n +: 12]};
diff -ru a/rtl/sod_csr.sv b/rtl/sod_csr.sv
--- a/rtl/sod_csr.sv
+++ b/rtl/sod_csr.sv
@@ -97,7 +97,7 @@
   always_comb begin
     core_listed = 1'b0;
     if (core_block) begin
-      core_listed = (offset <= 6'h01) | (offset[5:2] == 4'h1) | (offset[5:2] == 4'h2)
+      core_listed = (offset <= 6'h03) | (offset[5:2] == 4'h1) | (offset[5:2] == 4'h2)
                   | (offset[5:3] == 3'b010);
     end
   end
diff -ru a/rtl/sod_lqm.sv b/rtl/sod_lqm.sv
--- a/rtl/sod_lqm.sv
+++ b/rtl/sod_lqm.sv
@@ -7,11 +7,13 @@
   input  logic         rst_n,
   input  logic [15:0]  lqm_beats,
   input  logic [4:0]   lqm_thresh,
+  input  logic [19:0]  alarm_limit,
   input  logic         beat_xfer,
   input  logic [59:0]  beat_data,
   input  logic [1:0]   beat_id,
   output logic [127:0] lqm_low,
-  output logic [127:0] lqm_mag
+  output logic [127:0] lqm_mag,
+  output logic [3:0]   alarm_set
 );
 
   // Magnitudes and low flags
@@ -111,6 +113,12 @@
     end
   end
 
+  // Alarm of a period that ends above the limit
+  always_comb begin
+    alarm_set = 4'd0;
+    alarm_set[sum_lane] = sum_valid & period_end & (lane_low > alarm_limit);
+  end
+
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       lqm_low[32 * lane +: 32] = {12'd0, low_result[lane]};
diff -ru a/rtl/sod_quad.sv b/rtl/sod_quad.sv
--- a/rtl/sod_quad.sv
+++ b/rtl/sod_quad.sv
@@ -389,6 +389,8 @@
   logic [4:0]   lqm_thresh;
   logic [127:0] lqm_low;
   logic [127:0] lqm_mag;
+  logic [19:0]  alarm_limit;
+  logic [3:0]   alarm_set;
 
   sod_stream_arb u_stream_arb (
     .clk       (core_clk),
@@ -410,11 +412,13 @@
     .rst_n     (core_reset_n),
     .lqm_beats (lqm_beats),
     .lqm_thresh(lqm_thresh),
+    .alarm_limit(alarm_limit),
     .beat_xfer (llr_tvalid & llr_tready),
     .beat_data (llr_tdata[59:0]),
     .beat_id   (llr_tid),
     .lqm_low   (lqm_low),
-    .lqm_mag   (lqm_mag)
+    .lqm_mag   (lqm_mag),
+    .alarm_set (alarm_set)
   );
 
   // Register file
@@ -475,7 +479,9 @@
     .slip_start   (slip_start),
     .drop_event   (drop_event),
     .lqm_low      (lqm_low),
-    .lqm_mag      (lqm_mag)
+    .lqm_mag      (lqm_mag),
+    .alarm_limit  (alarm_limit),
+    .alarm_set    (alarm_set)
   );
 
   // Lane bridges
