diff -ru a/rtl/pcd_control.sv b/rtl/pcd_control.sv
--- a/rtl/pcd_control.sv	2026-12-26 05:51:46.366438971 +0000
+++ b/rtl/pcd_control.sv	2026-12-26 05:51:46.372813098 +0000
@@ -34,6 +34,8 @@
   input  logic [31:0] cfg_thresh_l2,
   input  logic [31:0] cfg_thresh_l1,
   input  logic [31:0] cfg_thresh_l0,
+  input  logic [2:0]  cfg_frame_stripes,
+  input  logic        frame_restart,
 
   // Detection stream
   output logic [63:0] det_tdata,
@@ -119,6 +121,8 @@
     .clk                (clk),
     .rst_n              (rst_n),
     .stripe_open        (stripe_open),
+    .cfg_frame_stripes  (cfg_frame_stripes),
+    .frame_restart      (frame_restart),
     .input_done         (input_done),
     .l2_rows            (l2_rows),
     .l2_words           (l2_words),
diff -ru a/rtl/pcd_reg_core.sv b/rtl/pcd_reg_core.sv
--- a/rtl/pcd_reg_core.sv	2026-12-26 05:51:46.367045508 +0000
+++ b/rtl/pcd_reg_core.sv	2026-12-26 05:51:46.373063157 +0000
@@ -27,6 +27,8 @@
   output logic [31:0]  cfg_thresh_l2,
   output logic [31:0]  cfg_thresh_l1,
   output logic [31:0]  cfg_thresh_l0,
+  output logic [2:0]   cfg_frame_stripes,
+  output logic         frame_restart,
 
   // Status and events
   input  logic         core_busy,
@@ -89,6 +91,7 @@
   logic write_thresh_l2;
   logic write_thresh_l1;
   logic write_thresh_l0;
+  logic write_frame_stripes;
   logic register_write;
 
   assign register_write    = step == STEP_ACCESS && !request_weight && request_write;
@@ -98,6 +101,7 @@
   assign write_thresh_l2   = register_write && register_space && request_address[6:2] == 5'h0A;
   assign write_thresh_l1   = register_write && register_space && request_address[6:2] == 5'h0B;
   assign write_thresh_l0   = register_write && register_space && request_address[6:2] == 5'h0C;
+  assign write_frame_stripes = register_write && register_space && request_address[6:2] == 5'h0D;
 
   // Write control and pending configuration
   logic [11:0] pending_stripe_rows;
@@ -105,6 +109,7 @@
   logic [31:0] pending_thresh_l2;
   logic [31:0] pending_thresh_l1;
   logic [31:0] pending_thresh_l0;
+  logic [2:0]  pending_frame_stripes;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -115,6 +120,7 @@
       pending_thresh_l2   <= '0;
       pending_thresh_l1   <= '0;
       pending_thresh_l0   <= '0;
+      pending_frame_stripes <= '0;
     end else begin
       counters_clear <= write_ctrl & request_wdata[1];
       if (write_ctrl) begin
@@ -135,6 +141,21 @@
       if (write_thresh_l0) begin
         pending_thresh_l0 <= request_wdata;
       end
+      if (write_frame_stripes) begin
+        pending_frame_stripes <= request_wdata[2:0];
+      end
+    end
+  end
+
+  // Restart the stripe numbering at the first stripe that opens after a FRAME_STRIPES write
+  // A write in the opening cycle itself leaves the flag set, so it applies from the next stripe.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_restart <= 1'b0;
+    end else if (write_frame_stripes) begin
+      frame_restart <= 1'b1;
+    end else if (stripe_open) begin
+      frame_restart <= 1'b0;
     end
   end
 
@@ -150,12 +171,14 @@
       cfg_thresh_l2   <= '0;
       cfg_thresh_l1   <= '0;
       cfg_thresh_l0   <= '0;
+      cfg_frame_stripes <= '0;
     end else if (stripe_open) begin
       cfg_stripe_rows <= stripe_rows_rounded;
       cfg_shift       <= pending_shift;
       cfg_thresh_l2   <= pending_thresh_l2;
       cfg_thresh_l1   <= pending_thresh_l1;
       cfg_thresh_l0   <= pending_thresh_l0;
+      cfg_frame_stripes <= pending_frame_stripes;
     end
   end
 
@@ -199,6 +222,7 @@
         5'h0A: register_value = pending_thresh_l2;
         5'h0B: register_value = pending_thresh_l1;
         5'h0C: register_value = pending_thresh_l0;
+        5'h0D: register_value = {29'd0, pending_frame_stripes};
         5'h10: register_value = counter[0];
         5'h11: register_value = counter[1];
         5'h12: register_value = counter[2];
diff -ru a/rtl/pcd_scheduler.sv b/rtl/pcd_scheduler.sv
--- a/rtl/pcd_scheduler.sv	2026-12-26 05:51:46.367297311 +0000
+++ b/rtl/pcd_scheduler.sv	2026-12-26 05:51:50.091698259 +0000
@@ -6,6 +6,8 @@
 
   // Front end
   input  logic        stripe_open,
+  input  logic [2:0]  cfg_frame_stripes,
+  input  logic        frame_restart,
   input  logic        input_done,
   input  logic [9:0]  l2_rows,
   input  logic [2:0]  l2_words,
@@ -78,9 +80,17 @@
   logic [15:0] detection_count_high;
   logic        detection_carry;
   logic        end_of_stripe;
+  logic [2:0]  stripe_following;
 
   assign control_idle = ~stripe_active;
 
+  // Number stripes within the frame
+  pcd_stripe_next u_stripe_next (
+    .number        (stripe_number),
+    .frame_stripes (cfg_frame_stripes),
+    .following     (stripe_following)
+  );
+
   // Follow the level-2 scan
   logic [7:0] scan_x;
   logic [9:0] scan_y;
@@ -440,9 +450,12 @@
       stripe_number <= '0;
     end else if (stripe_open) begin
       stripe_active <= 1'b1;
+      if (frame_restart) begin
+        stripe_number <= '0;
+      end
     end else if (end_of_stripe) begin
       stripe_active <= 1'b0;
-      stripe_number <= stripe_number + 3'd1;
+      stripe_number <= stripe_following;
     end
   end
 
@@ -553,3 +566,21 @@
   );
 
 endmodule
+
+// Number of the following stripe within the frame
+// The comparison is a module of its own, so that synthesis keeps it off the path from stripe_open
+// and end_of_stripe, which arrive late, to stripe_number. A count of 0 means 8.
+module pcd_stripe_next (
+  input  logic [2:0] number,
+  input  logic [2:0] frame_stripes,
+  output logic [2:0] following
+);
+
+  logic [3:0] count;
+  logic [3:0] sum;
+
+  assign count     = {frame_stripes == 3'd0, frame_stripes};
+  assign sum       = {1'b0, number} + 4'd1;
+  assign following = sum >= count ? 3'd0 : sum[2:0];
+
+endmodule
diff -ru a/rtl/pcd_top.sv b/rtl/pcd_top.sv
--- a/rtl/pcd_top.sv	2026-12-26 05:51:46.367441531 +0000
+++ b/rtl/pcd_top.sv	2026-12-26 05:51:46.373512119 +0000
@@ -138,6 +138,8 @@
   logic [31:0]  cfg_thresh_l2;
   logic [31:0]  cfg_thresh_l1;
   logic [31:0]  cfg_thresh_l0;
+  logic [2:0]   cfg_frame_stripes;
+  logic         frame_restart;
   logic         core_busy;
   logic         ev_beat;
   logic         ev_stall;
@@ -173,6 +175,8 @@
     .cfg_thresh_l2      (cfg_thresh_l2),
     .cfg_thresh_l1      (cfg_thresh_l1),
     .cfg_thresh_l0      (cfg_thresh_l0),
+    .cfg_frame_stripes  (cfg_frame_stripes),
+    .frame_restart      (frame_restart),
     .core_busy          (core_busy),
     .compute_busy       (compute_busy),
     .ev_beat            (ev_beat),
@@ -301,6 +305,8 @@
     .cfg_thresh_l2 (cfg_thresh_l2),
     .cfg_thresh_l1 (cfg_thresh_l1),
     .cfg_thresh_l0 (cfg_thresh_l0),
+    .cfg_frame_stripes (cfg_frame_stripes),
+    .frame_restart (frame_restart),
     .det_tdata     (det_tdata),
     .det_tvalid    (det_tvalid),
     .det_tlast     (det_tlast),
