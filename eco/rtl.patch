diff -ruN a/rtl/edisto_detail_clamp.v b/rtl/edisto_detail_clamp.v
--- a/rtl/edisto_detail_clamp.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/edisto_detail_clamp.v	2026-12-23 06:49:52.604797651 +0000
@@ -0,0 +1,17 @@
+// Detail limit on one saturated sample
+//
+// The sample is sign-extended and the limit zero-extended, so that a limit of
+// 128 passes every sample and the select has three outcomes.
+module edisto_detail_clamp (
+    input  wire [7:0] sample,
+    input  wire [7:0] limit,
+    output wire [7:0] detail
+);
+
+    wire signed [8:0] sample_wide = {sample[7], sample};
+    wire signed [8:0] limit_high = {1'b0, limit};
+    wire signed [8:0] limit_low = -limit_high;
+
+    assign detail = (sample_wide > limit_high) ? limit : ((sample_wide < limit_low) ? limit_low[7:0] : sample);
+
+endmodule
diff -ruN a/rtl/edisto_feature.v b/rtl/edisto_feature.v
--- a/rtl/edisto_feature.v	2026-12-23 06:46:50.510707676 +0000
+++ b/rtl/edisto_feature.v	2026-12-23 06:46:50.708951359 +0000
@@ -20,6 +20,7 @@
     input  wire [8:0]  win_width,
     input  wire [7:0]  win_height,
     input  wire [10:0] win_threshold,
+    input  wire [7:0]  win_limit,
 
     output wire        rec_valid,
     input  wire        rec_ready,
@@ -30,6 +31,7 @@
     output wire        rec_frame_last,
     output wire [8:0]  rec_width,
     output wire [7:0]  rec_height,
+    output wire [7:0]  rec_limit,
 
     input  wire        tbl_mode,
     input  wire        tbl_valid,
@@ -154,6 +156,7 @@
     reg  [8:0]  frame_width;
     reg  [7:0]  frame_height;
     reg  [10:0] frame_threshold;
+    reg  [7:0]  frame_limit;
 
     edisto_clock_gate u_frame_gate (
         .clk(clk),
@@ -167,10 +170,12 @@
             frame_width <= 9'd0;
             frame_height <= 8'd0;
             frame_threshold <= 11'd0;
+            frame_limit <= 8'd0;
         end else begin
             frame_width <= win_width;
             frame_height <= win_height;
             frame_threshold <= win_threshold;
+            frame_limit <= win_limit;
         end
     end
 
@@ -492,6 +497,7 @@
     assign rec_frame_last = record_frame_last;
     assign rec_width = frame_width;
     assign rec_height = frame_height;
+    assign rec_limit = frame_limit;
 
     assign idle = ~window_valid & ~proj_busy & ~record_valid;
 
diff -ruN a/rtl/edisto_linebuf.v b/rtl/edisto_linebuf.v
--- a/rtl/edisto_linebuf.v	2026-12-23 06:46:50.510882834 +0000
+++ b/rtl/edisto_linebuf.v	2026-12-23 06:46:50.707091506 +0000
@@ -15,6 +15,7 @@
     input  wire [8:0]  width,
     input  wire [7:0]  height,
     input  wire [10:0] threshold,
+    input  wire [7:0]  detail_limit,
 
     input  wire [7:0]  pix_tdata,
     input  wire        pix_tvalid,
@@ -31,6 +32,7 @@
     output wire [8:0]  win_width,
     output wire [7:0]  win_height,
     output wire [10:0] win_threshold,
+    output wire [7:0]  win_limit,
 
     output reg         frame_error,
     output reg         pixel_dropped,
@@ -72,6 +74,7 @@
     reg  [8:0]  sample_width;
     reg  [7:0]  sample_height;
     reg  [10:0] sample_threshold;
+    reg  [7:0]  sample_limit;
 
     edisto_clock_gate u_sample_gate (
         .clk(clk),
@@ -85,10 +88,12 @@
             sample_width <= 9'd0;
             sample_height <= 8'd0;
             sample_threshold <= 11'd0;
+            sample_limit <= 8'd0;
         end else begin
             sample_width <= width;
             sample_height <= height;
             sample_threshold <= threshold;
+            sample_limit <= detail_limit;
         end
     end
 
@@ -134,11 +139,13 @@
     reg  [8:0] frame_width;
     reg  [7:0] frame_height;
     reg  [10:0] frame_threshold;
+    reg  [7:0]  frame_limit;
 
     // Output frame copy, also the geometry of the bottom-row pass
     reg  [8:0] out_width;
     reg  [7:0] out_height;
     reg  [10:0] out_threshold;
+    reg  [7:0]  out_limit;
 
     // Bottom-row pass
     reg        pass_busy;
@@ -266,10 +273,12 @@
             frame_width <= 9'd0;
             frame_height <= 8'd0;
             frame_threshold <= 11'd0;
+            frame_limit <= 8'd0;
         end else begin
             frame_width <= sample_width;
             frame_height <= sample_height;
             frame_threshold <= sample_threshold;
+            frame_limit <= sample_limit;
         end
     end
 
@@ -569,10 +578,12 @@
             out_width <= 9'd0;
             out_height <= 8'd0;
             out_threshold <= 11'd0;
+            out_limit <= 8'd0;
         end else begin
             out_width <= frame_width;
             out_height <= frame_height;
             out_threshold <= frame_threshold;
+            out_limit <= frame_limit;
         end
     end
 
@@ -587,6 +598,7 @@
     assign win_width = out_width;
     assign win_height = out_height;
     assign win_threshold = out_threshold;
+    assign win_limit = out_limit;
 
     // A running frame with no pixel in hand changes nothing until the next pixel,
     // so the unit gate waits on the work in hand and on the port.
diff -ruN a/rtl/edisto_order.v b/rtl/edisto_order.v
--- a/rtl/edisto_order.v	2026-12-23 06:46:50.511020101 +0000
+++ b/rtl/edisto_order.v	2026-12-23 06:46:57.175831120 +0000
@@ -19,6 +19,7 @@
     input  wire        rec_frame_last,
     input  wire [8:0]  rec_width,
     input  wire [7:0]  rec_height,
+    input  wire [7:0]  rec_limit,
 
     output wire        load_valid,
     input  wire        load_ready,
@@ -35,6 +36,7 @@
     output wire        ord_frame_last,
     output wire [8:0]  ord_width,
     output wire [7:0]  ord_height,
+    output wire [7:0]  ord_limit,
 
     output wire        load_wake,
     output wire        record_wake,
@@ -106,14 +108,14 @@
     endgenerate
 
     // Geometry entries
-    wire [16:0] geometry [0:1];
+    wire [24:0] geometry [0:1];
     genvar      side;
 
     generate
         for (side = 0; side < 2; side = side + 1) begin : g_geometry
             localparam SIDE = side;
             wire       geometry_clk;
-            reg [16:0] held;
+            reg [24:0] held;
 
             edisto_clock_gate u_geometry_gate (
                 .clk(clk),
@@ -124,9 +126,9 @@
 
             always @(posedge geometry_clk or negedge rst_n) begin
                 if (!rst_n) begin
-                    held <= 17'd0;
+                    held <= 25'd0;
                 end else begin
-                    held <= {rec_height, rec_width};
+                    held <= {rec_limit, rec_height, rec_width};
                 end
             end
 
@@ -233,7 +235,7 @@
     end
 
     // Overlap-add stream
-    wire [16:0] head_geometry = geometry[geometry_read];
+    wire [24:0] head_geometry = geometry[geometry_read];
 
     assign ord_valid = (count != {(POINTER_BITS + 1){1'b0}});
     assign ord_textured = head[0];
@@ -242,6 +244,7 @@
     assign ord_frame_last = head[3];
     assign ord_width = head_geometry[8:0];
     assign ord_height = head_geometry[16:9];
+    assign ord_limit = head_geometry[24:17];
 
     assign idle = ~ord_valid & ~request_valid;
 
diff -ruN a/rtl/edisto_overlap.v b/rtl/edisto_overlap.v
--- a/rtl/edisto_overlap.v	2026-12-23 06:46:50.511130969 +0000
+++ b/rtl/edisto_overlap.v	2026-12-23 07:36:59.553164231 +0000
@@ -19,6 +19,7 @@
     input  wire         ord_frame_last,
     input  wire [8:0]   ord_width,
     input  wire [7:0]   ord_height,
+    input  wire [7:0]   ord_limit,
 
     // patches of textured records
     input  wire         patch_valid,
@@ -50,6 +51,7 @@
     reg  [1:0] state;
     reg  [8:0] width;
     reg  [7:0] height;
+    reg  [7:0] limit;
     reg  [9:0] last_column;
     reg  [8:0] ring_limit;
     reg  [7:0] row_index;
@@ -205,11 +207,13 @@
         if (!rst_n) begin
             width <= 9'd0;
             height <= 8'd0;
+            limit <= 8'd0;
             last_column <= 10'd0;
             ring_limit <= 9'd0;
         end else begin
             width <= ord_width;
             height <= ord_height;
+            limit <= ord_limit;
             last_column <= {ord_width, 1'b0} - 10'd1;
             ring_limit <= 9'd384 - {1'b0, start_row_words};
         end
@@ -400,6 +404,7 @@
     reg  [9:0]  combine_column;
     reg         combine_completes;
     reg         combine_last;
+    reg  [7:0]  combine_limit;
     wire        sums_clk;
     wire        descriptor_clk;
 
@@ -430,12 +435,14 @@
             combine_writes <= 1'b0;
             combine_completes <= 1'b0;
             combine_last <= 1'b0;
+            combine_limit <= 8'd0;
         end else begin
             combine_column <= column;
             combine_read <= column_needs_read;
             combine_writes <= column_writes;
             combine_completes <= column_completes;
             combine_last <= column_last;
+            combine_limit <= limit;
         end
 
     always @(posedge clk or negedge rst_n)
@@ -462,6 +469,24 @@
     wire [7:0] first_pixel = (first_scaled > 12'sd127) ? 8'h7f : ((first_scaled < -12'sd128) ? 8'h80 : first_scaled[7:0]);
     wire [7:0] second_pixel = (second_scaled > 12'sd127) ? 8'h7f : ((second_scaled < -12'sd128) ? 8'h80 : second_scaled[7:0]);
 
+    // detail limit
+    // The combine stage keeps the limit of the column that it holds: the writer
+    // can start the next frame while the last column waits for its stored read.
+    wire [7:0] first_detail;
+    wire [7:0] second_detail;
+
+    edisto_detail_clamp u_first_clamp (
+        .sample(first_pixel),
+        .limit(combine_limit),
+        .detail(first_detail)
+    );
+
+    edisto_detail_clamp u_second_clamp (
+        .sample(second_pixel),
+        .limit(combine_limit),
+        .detail(second_detail)
+    );
+
     // packing, four pixels a word
     reg  [23:0] first_pack;
     reg  [23:0] second_pack;
@@ -470,14 +495,14 @@
     reg         second_last;
     wire [1:0]  position = combine_column[1:0];
 
-    wire [31:0] first_word = {first_pixel,
-                              (position == 2'd2) ? first_pixel : first_pack[23:16],
-                              (position == 2'd1) ? first_pixel : first_pack[15:8],
-                              (position == 2'd0) ? first_pixel : first_pack[7:0]};
-    wire [31:0] second_word = {second_pixel,
-                               (position == 2'd2) ? second_pixel : second_pack[23:16],
-                               (position == 2'd1) ? second_pixel : second_pack[15:8],
-                               (position == 2'd0) ? second_pixel : second_pack[7:0]};
+    wire [31:0] first_word = {first_detail,
+                              (position == 2'd2) ? first_detail : first_pack[23:16],
+                              (position == 2'd1) ? first_detail : first_pack[15:8],
+                              (position == 2'd0) ? first_detail : first_pack[7:0]};
+    wire [31:0] second_word = {second_detail,
+                               (position == 2'd2) ? second_detail : second_pack[23:16],
+                               (position == 2'd1) ? second_detail : second_pack[15:8],
+                               (position == 2'd0) ? second_detail : second_pack[7:0]};
 
     wire first_pack_clk;
     wire second_pack_clk;
diff -ruN a/rtl/edisto_regs.v b/rtl/edisto_regs.v
--- a/rtl/edisto_regs.v	2026-12-23 06:46:50.511398079 +0000
+++ b/rtl/edisto_regs.v	2026-12-23 06:47:00.533802816 +0000
@@ -27,6 +27,7 @@
     output wire [8:0]   width,
     output wire [7:0]   height,
     output wire [10:0]  threshold,
+    output wire [7:0]   detail_limit,
     input  wire         idle,
     input  wire         frame_done,
     input  wire         frame_error,
@@ -56,6 +57,7 @@
     localparam [2:0] INDEX_THRESHOLD   = 3'd4;
     localparam [2:0] INDEX_FRAME_COUNT = 3'd5;
     localparam [2:0] INDEX_ID          = 3'd6;
+    localparam [2:0] INDEX_DETAIL_LIMIT = 3'd7;
 
     localparam [31:0] BLOCK_ID = 32'h4553_5231;
 
@@ -77,7 +79,7 @@
     // Address decode
     wire [2:0] index = req_address[4:2];
     wire aligned = req_address[1:0] == 2'b00;
-    wire in_registers = req_address[15:5] == 11'd0 && index != 3'd7;
+    wire in_registers = req_address[15:5] == 11'd0;
     wire in_projection = req_address[15:9] == 7'b0001_000;
     wire in_dictionary = req_address[15:11] == 5'b00100;
     wire in_banks = req_address[15];
@@ -104,6 +106,7 @@
     wire write_width = register_write && index == INDEX_WIDTH;
     wire write_height = register_write && index == INDEX_HEIGHT;
     wire write_threshold = register_write && index == INDEX_THRESHOLD;
+    wire write_limit = register_write && index == INDEX_DETAIL_LIMIT && req_strb[0];
 
     // Control gate
     // Every register of this block waits for a request, a frame event or a
@@ -226,8 +229,11 @@
     assign threshold_next[7:0] = req_strb[0] ? req_wdata[7:0] : threshold_value[7:0];
     assign threshold_next[10:8] = req_strb[1] ? req_wdata[10:8] : threshold_value[10:8];
 
+    wire [7:0] limit_next = req_wdata[7:0] > 8'd128 ? 8'd128 : req_wdata[7:0];
+
     wire threshold_clk;
     wire count_clk;
+    wire limit_clk;
 
     edisto_clock_gate u_threshold_gate (
         .clk(clk),
@@ -243,6 +249,13 @@
         .gated_clk(count_clk)
     );
 
+    edisto_clock_gate u_limit_gate (
+        .clk(clk),
+        .enable(write_limit),
+        .test_enable(scan_en),
+        .gated_clk(limit_clk)
+    );
+
     // WIDTH and HEIGHT keep plain enables behind the control gate. A bank
     // behind a gate of its own, with a nonzero reset value, only takes that
     // value on a reset edge in a two-state simulator, and the reset can be low
@@ -277,9 +290,26 @@
         end
     end
 
+    // DETAIL_LIMIT is held with bit 7 inverted, so that its reset value of 128
+    // is all zeros. Behind a gate of its own the register sees no clock edge
+    // while the reset is low from time zero, and a two-state simulator would
+    // leave a set bit clear.
+    reg [7:0] limit_code;
+
+    always @(posedge limit_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            limit_code <= 8'd0;
+        end else begin
+            limit_code <= limit_next ^ 8'h80;
+        end
+    end
+
+    wire [7:0] limit_value = limit_code ^ 8'h80;
+
     assign width = width_value;
     assign height = height_value;
     assign threshold = threshold_value;
+    assign detail_limit = limit_value;
 
     // Read data
     reg [31:0] register_value;
@@ -293,7 +323,7 @@
             INDEX_THRESHOLD:   register_value = {21'd0, threshold_value};
             INDEX_FRAME_COUNT: register_value = {16'd0, frame_count};
             INDEX_ID:          register_value = BLOCK_ID;
-            default:           register_value = 32'd0;
+            default:           register_value = {24'd0, limit_value};
         endcase
     end
 
diff -ruN a/rtl/edisto_sr.v b/rtl/edisto_sr.v
--- a/rtl/edisto_sr.v	2026-12-23 06:46:50.511784863 +0000
+++ b/rtl/edisto_sr.v	2026-12-23 06:46:57.180629555 +0000
@@ -161,6 +161,7 @@
     wire [8:0]   width;
     wire [7:0]   height;
     wire [10:0]  threshold;
+    wire [7:0]   detail_limit;
     wire         engine_idle;
     wire         frame_done;
     wire         frame_error;
@@ -198,6 +199,7 @@
         .width(width),
         .height(height),
         .threshold(threshold),
+        .detail_limit(detail_limit),
         .idle(engine_idle),
         .frame_done(frame_done),
         .frame_error(frame_error),
@@ -313,6 +315,7 @@
     wire [8:0]  win_width;
     wire [7:0]  win_height;
     wire [10:0] win_threshold;
+    wire [7:0]  win_limit;
 
     edisto_linebuf u_linebuf (
         .free_clk(core_clk),
@@ -323,6 +326,7 @@
         .width(width),
         .height(height),
         .threshold(threshold),
+        .detail_limit(detail_limit),
         .pix_tdata(pix_tdata),
         .pix_tvalid(pix_tvalid),
         .pix_tready(linebuf_ready),
@@ -337,6 +341,7 @@
         .win_width(win_width),
         .win_height(win_height),
         .win_threshold(win_threshold),
+        .win_limit(win_limit),
         .frame_error(frame_error),
         .pixel_dropped(pixel_dropped),
         .port_wake(port_wake),
@@ -356,6 +361,7 @@
     wire        rec_frame_last;
     wire [8:0]  rec_width;
     wire [7:0]  rec_height;
+    wire [7:0]  rec_limit;
 
     edisto_feature u_feature (
         .clk(feature_clk),
@@ -371,6 +377,7 @@
         .win_width(win_width),
         .win_height(win_height),
         .win_threshold(win_threshold),
+        .win_limit(win_limit),
         .rec_valid(rec_valid),
         .rec_ready(rec_ready),
         .rec_textured(rec_textured),
@@ -380,6 +387,7 @@
         .rec_frame_last(rec_frame_last),
         .rec_width(rec_width),
         .rec_height(rec_height),
+        .rec_limit(rec_limit),
         .tbl_mode(tbl_mode),
         .tbl_valid(tbl_valid),
         .tbl_write(tbl_write),
@@ -407,6 +415,7 @@
     wire        ord_frame_last;
     wire [8:0]  ord_width;
     wire [7:0]  ord_height;
+    wire [7:0]  ord_limit;
 
     edisto_order u_order (
         .clk(order_clk),
@@ -422,6 +431,7 @@
         .rec_frame_last(rec_frame_last),
         .rec_width(rec_width),
         .rec_height(rec_height),
+        .rec_limit(rec_limit),
         .load_valid(load_valid),
         .load_ready(load_ready),
         .load_textured(load_textured),
@@ -436,6 +446,7 @@
         .ord_frame_last(ord_frame_last),
         .ord_width(ord_width),
         .ord_height(ord_height),
+        .ord_limit(ord_limit),
         .load_wake(load_wake),
         .record_wake(record_wake),
         .idle(order_idle)
@@ -535,6 +546,7 @@
         .ord_frame_last(ord_frame_last),
         .ord_width(ord_width),
         .ord_height(ord_height),
+        .ord_limit(ord_limit),
         .patch_valid(patch_valid),
         .patch_ready(patch_ready),
         .patch_samples(patch_samples),
