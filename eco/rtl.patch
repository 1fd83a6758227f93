diff -ruN a/rtl/edisto_detail_clamp.v b/rtl/edisto_detail_clamp.v
--- a/rtl/edisto_detail_clamp.v	2026-12-23 21:35:38.684048363 +0000
+++ b/rtl/edisto_detail_clamp.v	2026-12-23 21:35:38.855902076 +0000
@@ -5,7 +5,8 @@
 module edisto_detail_clamp (
     input  wire [7:0] sample,
     input  wire [7:0] limit,
-    output wire [7:0] detail
+    output wire [7:0] detail,
+    output wire       clamped
 );
 
     wire signed [8:0] sample_wide = {sample[7], sample};
@@ -13,5 +14,6 @@
     wire signed [8:0] limit_low = -limit_high;
 
     assign detail = (sample_wide > limit_high) ? limit : ((sample_wide < limit_low) ? limit_low[7:0] : sample);
+    assign clamped = (sample_wide > limit_high) | (sample_wide < limit_low);
 
 endmodule
diff -ruN a/rtl/edisto_overlap.v b/rtl/edisto_overlap.v
--- a/rtl/edisto_overlap.v	2026-12-23 21:35:38.684812152 +0000
+++ b/rtl/edisto_overlap.v	2026-12-23 21:35:38.856361045 +0000
@@ -34,6 +34,7 @@
     output reg          det_tlast,
 
     output reg          frame_done,
+    output wire         detail_clamped,
     output wire         idle
 );
 
@@ -474,17 +475,21 @@
     // can start the next frame while the last column waits for its stored read.
     wire [7:0] first_detail;
     wire [7:0] second_detail;
+    wire       first_clamped;
+    wire       second_clamped;
 
     edisto_detail_clamp u_first_clamp (
         .sample(first_pixel),
         .limit(combine_limit),
-        .detail(first_detail)
+        .detail(first_detail),
+        .clamped(first_clamped)
     );
 
     edisto_detail_clamp u_second_clamp (
         .sample(second_pixel),
         .limit(combine_limit),
-        .detail(second_detail)
+        .detail(second_detail),
+        .clamped(second_clamped)
     );
 
     // packing, four pixels a word
@@ -510,6 +515,10 @@
     wire second_hold_clk;
     wire complete_word = combining & combine_completes;
 
+    // The second pixel is written only in a pass over two rows, so its clamp
+    // is stale in the first and the closing pass.
+    assign detail_clamped = combining & (first_clamped | (pass_two_rows & second_clamped));
+
     edisto_clock_gate u_first_pack_gate (
         .clk(clk),
         .enable(combining),
diff -ruN a/rtl/edisto_regs.v b/rtl/edisto_regs.v
--- a/rtl/edisto_regs.v	2026-12-23 21:35:38.685418928 +0000
+++ b/rtl/edisto_regs.v	2026-12-23 21:35:38.856827248 +0000
@@ -32,6 +32,7 @@
     input  wire         frame_done,
     input  wire         frame_error,
     input  wire         pixel_dropped,
+    input  wire         detail_clamped,
 
     output reg          tbl_mode,
     output reg          tbl_valid,
@@ -71,6 +72,7 @@
     reg         status_done;
     reg         status_error;
     reg         status_dropped;
+    reg         status_limited;
     reg  [8:0]  width_value;
     reg  [7:0]  height_value;
     reg  [10:0] threshold_value;
@@ -115,7 +117,8 @@
     wire enable_next = write_ctrl ? req_wdata[0] : ctrl_enable;
     wire mode_next = !ctrl_enable & !enable_next & idle;
     wire control_active = req | ack | !armed | (state != STATE_IDLE) | tbl_valid
-                        | frame_done | frame_error | pixel_dropped | (tbl_mode != mode_next);
+                        | frame_done | frame_error | pixel_dropped | detail_clamped
+                        | (tbl_mode != mode_next);
     wire control_clk;
 
     edisto_clock_gate u_control_gate (
@@ -187,6 +190,7 @@
     wire clear_done = write_status && req_wdata[1];
     wire clear_error = write_status && req_wdata[2];
     wire clear_dropped = write_status && req_wdata[3];
+    wire clear_limited = write_status && req_wdata[4];
 
     always @(posedge control_clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -196,6 +200,7 @@
             status_done <= 1'b0;
             status_error <= 1'b0;
             status_dropped <= 1'b0;
+            status_limited <= 1'b0;
             tbl_mode <= 1'b0;
         end else begin
             if (write_ctrl) begin
@@ -206,6 +211,7 @@
             status_done <= frame_done | (status_done & !clear_done);
             status_error <= frame_error | (status_error & !clear_error);
             status_dropped <= pixel_dropped | (status_dropped & !clear_dropped);
+            status_limited <= detail_clamped | (status_limited & !clear_limited);
             // Table mode drops with the write that sets ENABLE and rises
             // only a cycle after ENABLE has fallen, once the units have
             // seen it low and report idle.
@@ -317,7 +323,7 @@
     always @(*) begin
         case (index)
             INDEX_CTRL:        register_value = {29'd0, ctrl_irq_error, ctrl_irq_done, ctrl_enable};
-            INDEX_STATUS:      register_value = {28'd0, status_dropped, status_error, status_done, !idle};
+            INDEX_STATUS:      register_value = {27'd0, status_limited, status_dropped, status_error, status_done, !idle};
             INDEX_WIDTH:       register_value = {23'd0, width_value};
             INDEX_HEIGHT:      register_value = {24'd0, height_value};
             INDEX_THRESHOLD:   register_value = {21'd0, threshold_value};
diff -ruN a/rtl/edisto_sr.v b/rtl/edisto_sr.v
--- a/rtl/edisto_sr.v	2026-12-23 21:35:38.686088091 +0000
+++ b/rtl/edisto_sr.v	2026-12-23 21:35:38.856611344 +0000
@@ -166,6 +166,7 @@
     wire         frame_done;
     wire         frame_error;
     wire         pixel_dropped;
+    wire         detail_clamped;
     wire         tbl_mode;
     wire         tbl_valid;
     wire         tbl_write;
@@ -204,6 +205,7 @@
         .frame_done(frame_done),
         .frame_error(frame_error),
         .pixel_dropped(pixel_dropped),
+        .detail_clamped(detail_clamped),
         .tbl_mode(tbl_mode),
         .tbl_valid(tbl_valid),
         .tbl_write(tbl_write),
@@ -556,6 +558,7 @@
         .det_tuser(det_tuser),
         .det_tlast(det_tlast),
         .frame_done(frame_done),
+        .detail_clamped(detail_clamped),
         .idle(overlap_idle)
     );
 
