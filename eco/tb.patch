diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 06:51:51.942987265 +0000
+++ b/tb/README.rst	2026-12-23 07:34:30.097938198 +0000
@@ -20,24 +20,30 @@
 ``sparse``        One patch in 16 or fewer textured, one pixel every 69 cycles, each
                   pixel taken at the first edge, and the engine left idle for 300
                   cycles between frames
-``frames``        2x2, 320x240, odd sizes, size and threshold changes between frames
+``frames``        2x2, 320x240, odd sizes, size and threshold changes between frames,
+                  then the limit changed between frames and written around a
+                  ``pix_tuser`` transfer (``limit_frames``)
 ``backpressure``  Random gaps on the pixel port, random ready on the detail port,
                   random AXI response delays (``+seed=N``), and new values on the
                   address, data and strobe lines of every AXI channel whose valid
                   is low
 ``reset_core``    Core reset at five phases, first access after release, registers
                   at reset values, tables read back, next frame bit-exact, a
-                  transfer queued behind a held response ending with SLVERR, and
-                  the reset sweep below
+                  transfer queued behind a held response ending with SLVERR, the
+                  reset sweep below, then a core reset at a low limit
+                  (``limit_reset``)
 ``reset_axi``     AXI reset at five phases while every frame stays bit-exact, one
                   during a table read of the idle engine, and a table read or write
-                  cut at twelve points, each followed at once by a read of ``ID``
-``tables``        Registers, strobes, refused addresses, table access while enabled
+                  cut at twelve points, each followed at once by a read of ``ID``,
+                  then an AXI reset at a low limit (``limit_reset``)
+``tables``        Registers, the ``DETAIL_LIMIT`` write rule, strobes, refused
+                  addresses, table access while enabled
                   and while idle, BUSY, disable with a partial group, interrupts,
                   twelve flat frames each cut at another point by a disable, and
                   a write and read-back of each table SRAM after 40 idle cycles
 ``framing``       Misplaced and missing framing marks, sticky status after each frame
-``arith``         Correlation ties, rounding ties and saturation
+``arith``         Correlation ties, rounding ties and saturation, then the limits 0,
+                  1, 64, 127 and 128 (``limit_values``)
 ================  ===================================================================  ================================
 
 Every run except ``sparse`` is a bench entry of ``design.json``, and the bench check of
@@ -49,6 +55,59 @@
 ``sg13g2_slgcp_1``, with ``tb`` on the include path. The simulator commands are in
 ``tools/``.
 
+Detail limit
+------------
+
+``DETAIL_LIMIT`` (0x001C) clamps every detail sample to -L..+L. The four runs that check
+it send a second folder after their own case, whose ``limits.hex`` gives L for each frame
+(see ``model/gen_cases.py``). The bench disables the engine, loads that folder's tables
+once the engine is idle and sends its stream as it does the first. It writes
+``DETAIL_LIMIT`` with the geometry before a ``pix_tuser`` beat only where the value
+changes, and it starts from 128 after a core reset. A case without ``limits.hex`` is
+therefore sent without any write of the register, as it was before the register existed.
+
+=================================  ==========  ===============================================
+Check                              Run         What passes
+=================================  ==========  ===============================================
+``findingE2_limit_values``         arith       Five frames of one image at L = 0, 1, 64, 127
+                                               and 128, with samples at -128 and +127
+``findingE5_limit_write_rule``     tables      Writes of 200, 0x100, 0x180, 0xFFFFFF05 and
+                                               others, and writes with ``cfg_wstrb[0]`` low,
+                                               each read back
+``findingE4_limit_write_alone``    tables      Every register read back after a write of
+                                               ``DETAIL_LIMIT``, and ``DETAIL_LIMIT`` after
+                                               writes of the others
+``findingE1_limit_per_frame``      frames      Two pairs of back-to-back frames with another
+                                               L for each frame and ``det_tready`` held low
+                                               across the boundary
+``limit_frame_start_windows``      frames      Writes answered before the ``pix_tuser``
+                                               transfer, issued after it and in between
+``limit_reset_core``               reset_core  A core reset in a frame at L = 6, then 128
+                                               read back and the next frame at 128 without a
+                                               write
+``limit_reset_axi``                reset_axi   An AXI reset in a frame at L = 6, then 6 read
+                                               back and the next frame at 6 without a write
+=================================  ==========  ===============================================
+
+In the first pair of ``limit_frames``, ``det_tready`` falls half way through the large
+frame and rises once the small one has been taken whole and 4,000 cycles have passed, so
+that the overlap-add starts the small frame while the large one's last rows wait in its
+ring. In the second pair it falls after the first beat, the ring fills inside the large
+frame, the pixel port stops, and it rises 2,000 cycles after the last pixel taken.
+
+The frames after these share one image and geometry, and L alternates between 5 and 50.
+Each starts once the frame before has left. The write for the second is answered just
+before its ``pix_tuser`` beat is offered, and the write for the third is issued just after
+the second's beat is taken. For each frame of the sweep that follows, the beat is offered
+one cycle later after the write than for the frame before, starting in the write's own
+cycle. The bench measures where each transfer fell. A frame whose write was answered
+first must take the new L, and one whose write was issued after the transfer of the
+frame before must take it too, while that frame keeps its own. A frame whose transfer
+fell after the write was issued and before its response must match exactly either its
+own lines or those of the frame before, which hold the same image at the old L. Each of
+the three cases must occur. The run prints a ``LIMIT`` line for each of these frames
+with the times and the outcome.
+
 Reset sweep
 -----------
 
@@ -79,7 +138,9 @@
 netlists, so the probe bench is built only by the project's own targets, with
 ``edisto_sr_tb_probes`` as the top. The bench marks the points that the probes need
 (``sram_quiet``, ``gate_probe_count``, ``probe_context``) and does nothing else with them.
-``edisto_sr_tb_gates.svh`` holds everything that names the unit clock gates.
+``edisto_sr_tb_gates.svh`` holds everything that names the unit clock gates. The options
+below force only those. The clock gates inside the units, ``u_regs.u_limit_gate`` among
+them, are never forced.
 
 =======================  ====================================================================
 Check or option          What it does
@@ -93,6 +154,14 @@
                          that SRAM's unit is closed (``u_feature_gate`` for the projection,
                          ``u_search_gate`` for the dictionary, ``u_regress_gate`` for the
                          banks)
+Limit in reset           At every ``core_clk`` edge while ``dut.core_reset_n`` is low,
+                         ``u_regs.limit_code`` is 0, ``u_regs.detail_limit`` is 128, and the
+                         limit's copies in ``u_linebuf``, ``u_feature``, the two geometry
+                         entries of ``u_order`` and ``u_overlap`` are 0. Every run
+Next frame behind a      When ``frames`` releases ``det_tready`` after the first pair of
+held one                 ``limit_frames``, the writer of ``u_overlap`` must be on the next
+                         frame (``writer_frame`` differs from ``reader_frame``) with that
+                         frame's limit, and the ring must hold words
 ``+trace=FILE``          Writes a header and then one line per ``core_clk`` cycle, taken at the
                          falling edge: the cycle number and every port of ``dut`` in hex
 ``+gates=open``          Forces ``open_q`` of all seven unit gates to 1 for the whole run, and
diff -ruN a/tb/edisto_sr_tb.sv b/tb/edisto_sr_tb.sv
--- a/tb/edisto_sr_tb.sv	2026-12-23 06:51:51.943055473 +0000
+++ b/tb/edisto_sr_tb.sv	2026-12-23 07:23:45.664889694 +0000
@@ -18,6 +18,7 @@
     localparam logic [15:0] FLAT_THRESHOLD = 16'h0010;
     localparam logic [15:0] FRAME_COUNT = 16'h0014;
     localparam logic [15:0] ID = 16'h0018;
+    localparam logic [15:0] DETAIL_LIMIT = 16'h001C;
 
     localparam logic [31:0] CTRL_ENABLE = 32'h1;
     localparam logic [31:0] CTRL_IRQ_DONE = 32'h2;
@@ -28,6 +29,7 @@
     localparam logic [31:0] STATUS_PIXEL_DROPPED = 32'h8;
     localparam logic [31:0] STATUS_STICKY = 32'hE;
     localparam logic [31:0] BLOCK_ID = 32'h4553_5231;
+    localparam logic [7:0]  LIMIT_RESET = 8'd128;
 
     localparam logic [1:0] OKAY = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
@@ -140,9 +142,11 @@
     // Probe points
     // The bench itself sees only the ports. The probe bench (edisto_sr_tb_probes)
     // reads these to check the design's inside: no SRAM may be enabled while
-    // sram_quiet is set, and each change of gate_probe_count asks whether the
-    // unit gate gate_probe_unit is closed. probe_context names the step in the
-    // probe bench's reports.
+    // sram_quiet is set, each change of gate_probe_count asks whether the
+    // unit gate gate_probe_unit is closed, and each change of limit_probe_count
+    // asks whether the overlap-add has started the next frame, at limit
+    // limit_probe_value, while the previous one still waits for the detail port.
+    // probe_context names the step in the probe bench's reports.
     localparam int UNIT_FEATURE = 0;
     localparam int UNIT_SEARCH = 1;
     localparam int UNIT_REGRESS = 2;
@@ -150,6 +154,8 @@
     bit    sram_quiet = 1'b0;
     int    gate_probe_unit = UNIT_FEATURE;
     int    gate_probe_count = 0;
+    int    limit_probe_count = 0;
+    logic [7:0] limit_probe_value = LIMIT_RESET;
     string probe_context = "";
 
     // Case data
@@ -157,6 +163,7 @@
     logic [47:0] rewrite_line [TABLE_LIMIT];
     logic [11:0] stream_line [STREAM_LIMIT];
     logic [31:0] geometry_line [GEOMETRY_LIMIT];
+    logic [7:0]  limit_line [GEOMETRY_LIMIT];
     logic [19:0] expect_line [EXPECT_LIMIT];
     logic [31:0] count_line [8];
     logic [31:0] frame_word [6 * FRAME_LIMIT];
@@ -294,6 +301,12 @@
         if (geometry_count > 0) begin
             $readmemh({case_dir, "geometry.hex"}, geometry_line);
         end
+        for (int line = 0; line < GEOMETRY_LIMIT; line++) begin
+            limit_line[line] = LIMIT_RESET;
+        end
+        if (geometry_count > 0 && file_exists({case_dir, "limits.hex"})) begin
+            $readmemh({case_dir, "limits.hex"}, limit_line);
+        end
         if (expect_count > 0) begin
             $readmemh({case_dir, "expect.hex"}, expect_line);
         end
@@ -324,6 +337,8 @@
         for (int line = 0; line < FRAME_LIMIT; line++) begin
             line_done[line] = 1'b0;
             line_open_cycle[line] = 0;
+            frame_alternate[line] = -1;
+            frame_outcome[line] = OUTCOME_NONE;
         end
         lines = 0;
         while (frame_count < FRAME_LIMIT && frame_word[6 * frame_count] !== '1) begin
@@ -403,6 +418,7 @@
         core_reset_epoch++;
         engine_enabled = 1'b0;
         shadow_valid = 1'b0;
+        shadow_limit = LIMIT_RESET;
         checker_abort();
         #0.01;
         if (reset_checks_on) begin
diff -ruN a/tb/edisto_sr_tb_probes.sv b/tb/edisto_sr_tb_probes.sv
--- a/tb/edisto_sr_tb_probes.sv	2026-12-23 06:51:51.943210764 +0000
+++ b/tb/edisto_sr_tb_probes.sv	2026-12-23 07:25:15.287259341 +0000
@@ -102,6 +102,54 @@
         end
     end
 
+    // DETAIL_LIMIT and its copies in a core reset
+    // While the core registers are in reset, DETAIL_LIMIT reads 128 (its flops
+    // hold 0 with bit 7 inverted) and every copy that carries the limit with a
+    // frame holds its reset value of 0.
+    function automatic void check_limit_flop(input string name, input logic [7:0] value,
+                                             input logic [7:0] expected);
+        if (value !== expected) begin
+            tb.fail($sformatf("%s is %h in a core reset, expected %h (%s)", name, value, expected,
+                              tb.probe_context));
+        end
+    endfunction
+
+    always @(posedge tb.core_clk) begin
+        if (tb.dut.core_reset_n === 1'b0) begin
+            check_limit_flop("u_regs.limit_code", tb.dut.u_regs.limit_code, 8'h00);
+            check_limit_flop("u_regs.detail_limit", tb.dut.u_regs.detail_limit, 8'd128);
+            check_limit_flop("u_linebuf.sample_limit", tb.dut.u_linebuf.sample_limit, 8'h00);
+            check_limit_flop("u_linebuf.frame_limit", tb.dut.u_linebuf.frame_limit, 8'h00);
+            check_limit_flop("u_linebuf.out_limit", tb.dut.u_linebuf.out_limit, 8'h00);
+            check_limit_flop("u_feature.frame_limit", tb.dut.u_feature.frame_limit, 8'h00);
+            check_limit_flop("u_order geometry entry 0", tb.dut.u_order.g_geometry[0].held[24:17], 8'h00);
+            check_limit_flop("u_order geometry entry 1", tb.dut.u_order.g_geometry[1].held[24:17], 8'h00);
+            check_limit_flop("u_overlap.limit", tb.dut.u_overlap.limit, 8'h00);
+        end
+    end
+
+    // Next frame in the overlap-add behind a held frame
+    // When the bench releases det_tready after holding it across a frame
+    // boundary, the writer of the overlap-add must already have started the
+    // next frame, with that frame's limit, while the reader is still on the
+    // previous one and its rows wait in the ring.
+    always @(tb.limit_probe_count) begin
+        if (tb.limit_probe_count > 0) begin
+            if (tb.dut.u_overlap.writer_frame === tb.dut.u_overlap.reader_frame
+                    || tb.dut.u_overlap.ring_count === 9'd0) begin
+                tb.fail($sformatf("the overlap-add has not started the next frame behind waiting rows (writer %b, reader %b, ring %0d words, %s)",
+                                  tb.dut.u_overlap.writer_frame, tb.dut.u_overlap.reader_frame,
+                                  tb.dut.u_overlap.ring_count, tb.probe_context));
+            end else if (tb.dut.u_overlap.limit !== tb.limit_probe_value) begin
+                tb.fail($sformatf("the overlap-add's writer holds limit %0d, expected %0d (%s)",
+                                  tb.dut.u_overlap.limit, tb.limit_probe_value, tb.probe_context));
+            end else begin
+                $display("PROBE overlap-add on the next frame at limit %0d with %0d ring words waiting (%s)",
+                         tb.dut.u_overlap.limit, tb.dut.u_overlap.ring_count, tb.probe_context);
+            end
+        end
+    end
+
     `include "edisto_sr_tb_gates.svh"
 
 endmodule
diff -ruN a/tb/edisto_sr_tb_runs.svh b/tb/edisto_sr_tb_runs.svh
--- a/tb/edisto_sr_tb_runs.svh	2026-12-23 06:51:51.943263623 +0000
+++ b/tb/edisto_sr_tb_runs.svh	2026-12-23 07:34:26.997741356 +0000
@@ -219,6 +219,7 @@
         run_stream_case();
         check_final_status(STATUS_FRAME_DONE, frame_count);
         check_pass("finding5_geometry_change");
+        run_limit_frames(frame_count);
     endtask
 
     task automatic run_backpressure();
@@ -234,6 +235,7 @@
         run_stream_case();
         check_final_status(STATUS_FRAME_DONE, frame_count);
         check_pass("finding2_rounding");
+        run_limit_values(frame_count);
     endtask
 
     // Idle scene
@@ -332,6 +334,7 @@
         read_register(FLAT_THRESHOLD, 32'd0, OKAY, "FLAT_THRESHOLD reset value");
         read_register(FRAME_COUNT, 32'd0, OKAY, "FRAME_COUNT reset value");
         read_register(ID, BLOCK_ID, OKAY, "ID");
+        read_register(DETAIL_LIMIT, 32'(LIMIT_RESET), OKAY, "DETAIL_LIMIT reset value");
 
         // WIDTH clamping, strobes and unlisted bits
         write_register(WIDTH, 32'd16, 4'hF, OKAY, "WIDTH write");
@@ -371,6 +374,7 @@
         write_register(FLAT_THRESHOLD, 32'h0000_0555, 4'hF, OKAY, "FLAT_THRESHOLD write");
         write_register(FLAT_THRESHOLD, 32'h0000_0200, 4'b0010, OKAY, "FLAT_THRESHOLD byte 1");
         read_register(FLAT_THRESHOLD, 32'h0000_0255, OKAY, "FLAT_THRESHOLD after a byte 1 write");
+        check_limit_writes();
 
         // CTRL without ENABLE, STATUS and the read-only registers
         write_register(CTRL, 32'h0000_0006, 4'hF, OKAY, "CTRL write");
@@ -388,9 +392,10 @@
         axi_release();
         read_register(FRAME_COUNT, 32'd0, OKAY, "FRAME_COUNT after a write");
         read_register(ID, BLOCK_ID, OKAY, "ID after a write");
+        check_limit_alone();
 
         // Unlisted and misaligned addresses
-        check_refused(16'h001C);
+        check_refused(16'h003C);
         check_refused(16'h0020);
         check_refused(16'h0FFC);
         check_refused(16'h1200);
@@ -422,6 +427,87 @@
         shadow_valid = 1'b0;
     endtask
 
+    // DETAIL_LIMIT write rule
+    // Bits 7..0 are taken under cfg_wstrb[0], a byte above 128 is stored as 128
+    // and bits 31..8 are ignored.
+    task automatic write_limit(input logic [31:0] data, input logic [3:0] strobe,
+                               input logic [7:0] expected);
+        string what;
+
+        what = $sformatf("DETAIL_LIMIT after a write of %08h with strobes %b", data, strobe);
+        write_register(DETAIL_LIMIT, data, strobe, OKAY, what);
+        read_register(DETAIL_LIMIT, {24'd0, expected}, OKAY, what);
+    endtask
+
+    task automatic check_limit_writes();
+        write_limit(32'h0000_0055, 4'hF, 8'h55);
+        write_limit(32'd200, 4'hF, 8'd128);
+        write_limit(32'h0000_0100, 4'hF, 8'd0);
+        write_limit(32'h0000_0180, 4'hF, 8'd128);
+        write_limit(32'h0000_007F, 4'hF, 8'd127);
+        write_limit(32'h0000_0081, 4'hF, 8'd128);
+        write_limit(32'h0000_0001, 4'hF, 8'd1);
+        write_limit(32'h0000_00FF, 4'hF, 8'd128);
+        write_limit(32'hFFFF_FF05, 4'hF, 8'd5);
+        write_limit(32'h0000_0040, 4'b1110, 8'd5);
+        write_limit(32'h0000_0040, 4'b0000, 8'd5);
+        write_limit(32'h0000_0040, 4'b0001, 8'd64);
+        write_limit(32'h0000_0000, 4'b0001, 8'd0);
+        write_limit(32'h0000_0080, 4'hF, 8'd128);
+    endtask
+
+    // DETAIL_LIMIT beside the other registers
+    // With every writable register away from its reset value, a write of
+    // DETAIL_LIMIT must change no other register, and writes of the others must
+    // leave DETAIL_LIMIT as it is. CTRL and DETAIL_LIMIT are restored after.
+    task automatic read_all_registers(input logic [31:0] width, input logic [31:0] height,
+                                      input logic [31:0] threshold, input logic [31:0] control,
+                                      input logic [7:0] limit, input string what);
+        read_register(CTRL, control, OKAY, {what, ": CTRL"});
+        read_register(STATUS, 32'd0, OKAY, {what, ": STATUS"});
+        read_register(WIDTH, width, OKAY, {what, ": WIDTH"});
+        read_register(HEIGHT, height, OKAY, {what, ": HEIGHT"});
+        read_register(FLAT_THRESHOLD, threshold, OKAY, {what, ": FLAT_THRESHOLD"});
+        read_register(FRAME_COUNT, 32'd0, OKAY, {what, ": FRAME_COUNT"});
+        read_register(ID, BLOCK_ID, OKAY, {what, ": ID"});
+        read_register(DETAIL_LIMIT, {24'd0, limit}, OKAY, {what, ": DETAIL_LIMIT"});
+    endtask
+
+    task automatic check_limit_alone();
+        logic [1:0] response;
+        bit         lost;
+        bit         disturbed;
+        longint     accepted;
+
+        write_register(CTRL, CTRL_IRQ_DONE | CTRL_IRQ_ERROR, 4'hF, OKAY, "CTRL write");
+        write_register(WIDTH, 32'd77, 4'hF, OKAY, "WIDTH write");
+        write_register(HEIGHT, 32'd55, 4'hF, OKAY, "HEIGHT write");
+        write_register(FLAT_THRESHOLD, 32'h0000_03A5, 4'hF, OKAY, "FLAT_THRESHOLD write");
+        write_register(DETAIL_LIMIT, 32'd42, 4'hF, OKAY, "DETAIL_LIMIT write");
+        read_all_registers(32'd77, 32'd55, 32'h0000_03A5, CTRL_IRQ_DONE | CTRL_IRQ_ERROR, 8'd42,
+                           "after a DETAIL_LIMIT write");
+        write_register(DETAIL_LIMIT, 32'hFFFF_FF13, 4'hF, OKAY, "DETAIL_LIMIT write");
+        read_all_registers(32'd77, 32'd55, 32'h0000_03A5, CTRL_IRQ_DONE | CTRL_IRQ_ERROR, 8'h13,
+                           "after a DETAIL_LIMIT write with high bits set");
+
+        write_register(CTRL, CTRL_IRQ_DONE, 4'hF, OKAY, "CTRL write");
+        write_register(WIDTH, 32'd99, 4'hF, OKAY, "WIDTH write");
+        write_register(HEIGHT, 32'd33, 4'hF, OKAY, "HEIGHT write");
+        write_register(FLAT_THRESHOLD, 32'h0000_0111, 4'hF, OKAY, "FLAT_THRESHOLD write");
+        write_register(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write of ones");
+        axi_acquire();
+        axi_write(FRAME_COUNT, 32'h0000_00FF, 4'hF, 0, response, lost, disturbed, accepted);
+        axi_write(ID, 32'h0000_00FF, 4'hF, 0, response, lost, disturbed, accepted);
+        axi_release();
+        read_all_registers(32'd99, 32'd33, 32'h0000_0111, CTRL_IRQ_DONE, 8'h13,
+                           "after writes of the other registers");
+
+        write_register(CTRL, 32'd0, 4'hF, OKAY, "CTRL restored");
+        write_register(DETAIL_LIMIT, 32'(LIMIT_RESET), 4'hF, OKAY, "DETAIL_LIMIT restored");
+        read_register(DETAIL_LIMIT, 32'(LIMIT_RESET), OKAY, "DETAIL_LIMIT restored");
+        shadow_limit = LIMIT_RESET;
+    endtask
+
     task automatic check_refused(input logic [15:0] address);
         read_register(address, 32'd0, SLVERR, "read of an unlisted or misaligned address");
         write_register(address, 32'hA5A5_A5A5, 4'hF, SLVERR,
@@ -622,6 +708,8 @@
         progress_watch = 1'b0;
         read_register(FRAME_COUNT, 32'(frame_count), OKAY, "FRAME_COUNT at the end");
         check_pass("finding3_disable_flush");
+        check_pass("findingE5_limit_write_rule");
+        check_pass("findingE4_limit_write_alone");
     endtask
 
     // Disable at many points of a flat frame
@@ -1196,6 +1284,7 @@
         verify_tables("after the reset sweep", -1);
         check_pass("finding4_reset_core");
         check_pass("finding13_tables_kept");
+        run_limit_reset_core();
     endtask
 
     // AXI reset pulse from now, released at a phase, then the first access
@@ -1409,6 +1498,349 @@
         read_register(FRAME_COUNT, 32'(frame_count), OKAY, "FRAME_COUNT after the AXI resets");
         check_pass("finding4_reset_axi");
         check_pass("finding14_axi_reset");
+        run_limit_reset_axi(frame_count);
+    endtask
+
+    // Detail limit
+    // Each of these follows its run's own case with a folder of its own, whose
+    // limits.hex gives DETAIL_LIMIT for each frame.
+
+    // Next case of a run
+    // The engine is disabled, and once it is idle the folder's tables are
+    // loaded. The source and the checker start again at its first beat and
+    // frame, and the run enables the engine when it is ready.
+    task automatic next_case(input string name);
+        disable_engine(32'd0);
+        wait_engine_idle(4000, {"before the case ", name});
+        case_dir = {"tests/cases/", name, "/"};
+        frame_count = 0;
+        rewrite_count = 0;
+        disable_beat = -1;
+        read_case();
+        beat_next = 0;
+        beat_stop = STREAM_LIMIT;
+        tuser_next = 0;
+        tuser_stop = GEOMETRY_LIMIT;
+        source_done = 1'b0;
+        resync_pending = 1'b0;
+        check_line = 0;
+        check_offset = 0;
+        check_state = CHECK_IDLE;
+        ignore_after_line = -1;
+        shadow_valid = 1'b0;
+        programmed_line = -1;
+        table_image.delete();
+        load_tables();
+    endtask
+
+    // Limits 0, 1, 64, 127 and 128 on samples that reach -128 and +127
+    task automatic run_limit_values(input int frames_before);
+        bit found [5];
+        int wanted [5] = '{0, 1, 64, 127, 128};
+
+        next_case("limit_values");
+        foreach (wanted[index]) begin
+            found[index] = 1'b0;
+            for (int line = 0; line < geometry_count; line++) begin
+                found[index] |= limit_line[line] == 8'(wanted[index]);
+            end
+            if (!found[index]) begin
+                stop_run($sformatf("the limit_values case has no frame at limit %0d", wanted[index]));
+            end
+        end
+        enable_engine(32'd0);
+        start_stream();
+        wait_all_frames();
+        check_final_status(STATUS_FRAME_DONE, frames_before + frame_count);
+        read_register(DETAIL_LIMIT, {24'd0, limit_line[geometry_count - 1]}, OKAY,
+                      "DETAIL_LIMIT after the limit frames");
+        check_pass("findingE2_limit_values");
+    endtask
+
+    // Limit written around a pix_tuser transfer
+    // Frames WINDOW_FIRST onwards of limit_frames share one image and geometry,
+    // with limits that alternate between two values, and each starts once the
+    // frame before has left. The first is written as usual. For the next the
+    // write's response arrives just before its tuser beat is offered, and the
+    // write for the one after is issued just after that beat is taken. For each
+    // frame of the sweep that follows, the tuser beat is offered one cycle later
+    // after the write than for the frame before, from the write's own cycle on,
+    // so that the transfer falls before the response at first and after it at
+    // last. While it falls before, the frame may take the old limit or the new
+    // one, and so match the lines of the frame before or its own.
+    localparam int WINDOW_FIRST = 4;
+    localparam int WINDOW_REST = 20;
+
+    real limit_write_time [GEOMETRY_LIMIT];
+    real limit_response_time [GEOMETRY_LIMIT];
+    bit  limit_written = 1'b0;
+
+    task automatic window_write(input int line);
+        logic [1:0] response;
+        bit         lost;
+        bit         disturbed;
+        longint     accepted;
+
+        axi_acquire();
+        leave_edge();
+        limit_write_time[line] = $realtime;
+        limit_written = 1'b1;
+        axi_write(DETAIL_LIMIT, {24'd0, limit_line[line]}, 4'hF, 0, response, lost, disturbed,
+                  accepted);
+        limit_response_time[line] = core_edge_time;
+        axi_release();
+        if (lost || response !== OKAY) begin
+            fail($sformatf("DETAIL_LIMIT write for frame %0d ended %s", line,
+                           lost ? "lost" : response_name(response)));
+        end
+        shadow_limit = limit_line[line];
+    endtask
+
+    task automatic limit_before_tuser(input int line);
+        if (line < WINDOW_FIRST) begin
+            return;
+        end
+        wait_for_line(line - 1);
+        repeat (WINDOW_REST) begin
+            @(posedge core_clk);
+        end
+        if (line == WINDOW_FIRST) begin
+            limit_writes_off = 1'b1;
+        end else if (line == WINDOW_FIRST + 1) begin
+            window_write(line);
+        end else if (line > WINDOW_FIRST + 2) begin
+            frame_alternate[line] = line - 1;
+            limit_written = 1'b0;
+            fork
+                window_write(line);
+            join_none
+            wait (limit_written);
+            repeat (line - WINDOW_FIRST - 3) begin
+                @(posedge core_clk);
+            end
+        end
+    endtask
+
+    task automatic limit_after_tuser(input int line);
+        if (line == WINDOW_FIRST + 1) begin
+            window_write(line + 1);
+        end
+    endtask
+
+    task automatic check_limit_windows();
+        int    answered_first;
+        int    issued_after;
+        int    in_between;
+        int    took_old;
+        int    took_new;
+        int    reference;
+        real   issued;
+        real   response;
+        string window;
+
+        answered_first = 0;
+        issued_after = 0;
+        in_between = 0;
+        took_old = 0;
+        took_new = 0;
+        for (int line = WINDOW_FIRST + 1; line < frame_count; line++) begin
+            reference = (line == WINDOW_FIRST + 2) ? line - 1 : line;
+            issued = (limit_write_time[line] - tuser_edge_time[reference]) / period_ns;
+            response = (limit_response_time[line] - tuser_edge_time[reference]) / period_ns;
+            if (line == WINDOW_FIRST + 2 && issued > 0.0) begin
+                window = "issued after the tuser transfer of the frame before";
+                issued_after++;
+            end else if (line != WINDOW_FIRST + 2 && response < 0.0) begin
+                window = "answered before the tuser transfer";
+                answered_first++;
+                if (frame_outcome[line] == OUTCOME_ALTERNATE) begin
+                    fail($sformatf("frame %0d took the old limit although the write was answered first",
+                                   line));
+                end
+            end else if (line != WINDOW_FIRST + 2 && issued < 0.0) begin
+                window = "issued before the tuser transfer and answered after it";
+                in_between++;
+                took_old += int'(frame_outcome[line] == OUTCOME_ALTERNATE);
+                took_new += int'(frame_outcome[line] == OUTCOME_OWN);
+            end else begin
+                window = "not placed as planned";
+                fail($sformatf("frame %0d: the DETAIL_LIMIT write was %s", line, window));
+            end
+            $display("LIMIT frame %0d at %0d: write issued at %.1f and answered at %.1f cycles, %s, %s",
+                     line, limit_line[line], issued, response, window,
+                     frame_outcome[line] == OUTCOME_ALTERNATE ? "took the old limit"
+                     : frame_outcome[line] == OUTCOME_NEITHER ? "took neither" : "took the new limit");
+        end
+        $display("  %0d writes answered first, %0d issued after, %0d in between (%0d took the old limit, %0d the new)",
+                 answered_first, issued_after, in_between, took_old, took_new);
+        if (answered_first == 0 || issued_after == 0 || in_between == 0) begin
+            fail("the limit writes did not reach every window around a start of frame");
+        end
+        check_pass("limit_frame_start_windows");
+    endtask
+
+    // Limit changed between back-to-back frames
+    // Frames 0 to 3 are two pairs of a large frame and a small one, with another
+    // limit for each frame of a pair. For the first pair det_tready falls half way
+    // through frame 0 and stays low until frame 1 has been taken whole and has had
+    // LIMIT_HOLD cycles more, so that the overlap-add starts frame 1 while the last
+    // rows of frame 0 wait in its ring. The probe bench checks that it did. For
+    // the second pair det_tready falls after the first beat of frame 2, the ring
+    // fills inside that frame and the pixel port stops, and det_tready rises
+    // LIMIT_STALL cycles after the last pixel was taken.
+    localparam int LIMIT_HOLD = 4000;
+    localparam int LIMIT_STALL = 2000;
+
+    task automatic wait_output(input int line, input int beats);
+        while (!(check_line > line || check_line == line && check_state == CHECK_FRAME
+                 && check_offset >= beats)) begin
+            @(posedge core_clk);
+        end
+    endtask
+
+    task automatic wait_pixels_stopped(input int cycles);
+        longint last_count;
+        int     still;
+
+        last_count = pixels_taken;
+        still = 0;
+        while (still < cycles) begin
+            @(posedge core_clk);
+            if (pixels_taken != last_count) begin
+                last_count = pixels_taken;
+                still = 0;
+            end else begin
+                still++;
+            end
+        end
+    endtask
+
+    task automatic run_limit_frames(input int frames_before);
+        longint hold_start;
+
+        next_case("limit_frames");
+        if (frame_count < WINDOW_FIRST + 4 || limit_line[0] == limit_line[1]
+                || limit_line[2] == limit_line[3]) begin
+            stop_run("the limit_frames case needs two pairs with a limit change and the window frames");
+        end
+        progress_watch = 1'b1;
+        enable_engine(32'd0);
+        beat_stop = frame_start_beat[2];
+        tuser_hooks = 1'b1;
+        start_stream();
+
+        // First pair, frame 1 started behind frame 0's waiting rows
+        wait_output(0, frame_expect_lines[0] / 2);
+        sink_hold = 1'b1;
+        hold_start = core_cycle;
+        while (beat_next < frame_start_beat[1] + frame_pixels[1]) begin
+            @(posedge core_clk);
+        end
+        repeat (LIMIT_HOLD) begin
+            @(posedge core_clk);
+        end
+        probe_context = "det_tready released after frame 1 of limit_frames";
+        limit_probe_value = limit_line[1];
+        limit_probe_count++;
+        sink_hold = 1'b0;
+        $display("LIMIT det_tready held low for %0d cycles across frames 0 and 1", core_cycle - hold_start);
+        wait_lines(0, 1);
+
+        // Second pair, the ring full inside frame 2
+        beat_stop = frame_start_beat[WINDOW_FIRST];
+        wait_output(2, 1);
+        sink_hold = 1'b1;
+        hold_start = core_cycle;
+        wait_pixels_stopped(LIMIT_STALL);
+        sink_hold = 1'b0;
+        $display("LIMIT det_tready held low for %0d cycles across frames 2 and 3, %0d pixels of them taken",
+                 core_cycle - hold_start, beat_next - frame_start_beat[2]);
+        wait_lines(2, 3);
+        check_pass("findingE1_limit_per_frame");
+
+        // Writes around a start of frame
+        beat_stop = STREAM_LIMIT;
+        wait_all_frames();
+        tuser_hooks = 1'b0;
+        limit_writes_off = 1'b0;
+        check_limit_windows();
+
+        // ENABLE cleared, the limit kept
+        check_final_status(STATUS_FRAME_DONE, frames_before + frame_count);
+        disable_engine(32'd0);
+        wait_engine_idle(4000, "after the limit frames");
+        read_register(DETAIL_LIMIT, {24'd0, shadow_limit}, OKAY,
+                      "DETAIL_LIMIT after ENABLE was cleared");
+    endtask
+
+    // Limit through a core reset
+    // Frame 0 runs at a limit away from 128 and is cut by a core reset half way
+    // through its pixels. DETAIL_LIMIT must read 128 after it, and frame 1, whose
+    // limit is 128, starts without a write of it. Frames 2 and 3 are at the low
+    // limit again. The registers of the next frame are written only at its tuser
+    // beat here, so that DETAIL_LIMIT still holds frame 0's limit at the reset.
+    task automatic run_limit_reset_core();
+        next_case("limit_reset");
+        if (frame_count < 4 || limit_line[0] == LIMIT_RESET || limit_line[1] != LIMIT_RESET) begin
+            stop_run("the limit_reset case needs a low limit for frame 0 and 128 for frame 1");
+        end
+        progress_watch = 1'b1;
+        early_program_off = 1'b1;
+        tuser_stop = 1;
+        enable_engine(32'd0);
+        start_stream();
+        while (beat_next < frame_start_beat[0] + frame_pixels[0] / 2) begin
+            @(posedge core_clk);
+        end
+        take_bus();
+        read_raw_check(DETAIL_LIMIT, {24'd0, limit_line[0]}, "DETAIL_LIMIT before the core reset");
+        @(posedge axi_clk);
+        wait_phase(PHASE_AFTER_EDGE);
+        pulse_core_reset(PHASE_MID);
+        repeat (4) begin
+            @(posedge axi_clk);
+        end
+        read_raw_check(DETAIL_LIMIT, 32'(LIMIT_RESET), "DETAIL_LIMIT after the core reset");
+        resume_after_core_reset(2);
+        give_bus();
+        wait_lines(1, 1);
+        early_program_off = 1'b0;
+        tuser_stop = GEOMETRY_LIMIT;
+        wait_lines(2, frame_count - 1);
+        while (!source_done) begin
+            @(posedge core_clk);
+        end
+        repeat (300) begin
+            @(posedge core_clk);
+        end
+        progress_watch = 1'b0;
+        read_register(FRAME_COUNT, 32'(frame_count - 1), OKAY, "FRAME_COUNT after the limit frames");
+        check_pass("limit_reset_core");
+    endtask
+
+    // Limit through an AXI reset
+    // The AXI reset falls half way through frame 2, whose limit is away from 128.
+    // DETAIL_LIMIT must keep it, and frame 3 runs at it without a new write.
+    task automatic run_limit_reset_axi(input int frames_before);
+        next_case("limit_reset");
+        if (frame_count < 4 || limit_line[2] == LIMIT_RESET || limit_line[3] != limit_line[2]) begin
+            stop_run("the limit_reset case needs frames 2 and 3 at one low limit");
+        end
+        progress_watch = 1'b1;
+        enable_engine(32'd0);
+        start_stream();
+        while (beat_next < frame_start_beat[2] + frame_pixels[2] / 2) begin
+            @(posedge core_clk);
+        end
+        take_bus();
+        read_raw_check(DETAIL_LIMIT, {24'd0, limit_line[2]}, "DETAIL_LIMIT before the AXI reset");
+        @(posedge axi_clk);
+        wait_phase(PHASE_AFTER_EDGE);
+        pulse_axi_reset(PHASE_MID, CTRL_ENABLE, "AXI reset at a low limit");
+        read_register(DETAIL_LIMIT, {24'd0, limit_line[2]}, OKAY, "DETAIL_LIMIT after the AXI reset");
+        wait_all_frames();
+        check_final_status(STATUS_FRAME_DONE, frames_before + frame_count);
+        check_pass("limit_reset_axi");
     endtask
 
     task automatic run_test();
diff -ruN a/tb/edisto_sr_tb_stream.svh b/tb/edisto_sr_tb_stream.svh
--- a/tb/edisto_sr_tb_stream.svh	2026-12-23 06:51:51.943340657 +0000
+++ b/tb/edisto_sr_tb_stream.svh	2026-12-23 07:24:29.155497873 +0000
@@ -18,6 +18,9 @@
     int     tuser_stop = GEOMETRY_LIMIT;
     bit     resync_pending = 1'b0;
     bit     source_done = 1'b0;
+    bit     early_program_off = 1'b0;
+    bit     tuser_hooks = 1'b0;
+    real    tuser_edge_time [GEOMETRY_LIMIT];
     longint pixels_taken = 0;
     int     pixel_wait_worst = 0;
     real    window_time = -1.0;
@@ -32,6 +35,15 @@
     int          programmed_line = -1;
     int          programmed_epoch = -1;
 
+    // DETAIL_LIMIT as last written
+    // Unlike the geometry it starts from its reset value, also after a core
+    // reset, so a case without limits.hex never writes it. A write that a core
+    // reset touched leaves the value unknown, and the next line writes it again.
+    // A run that writes the limit itself sets limit_writes_off.
+    logic [7:0]  shadow_limit = LIMIT_RESET;
+    bit          limit_unknown = 1'b0;
+    bit          limit_writes_off = 1'b0;
+
     // Program the registers for one tuser beat
     // Only fields that differ from the last written value are written. A core
     // reset on the way leaves the line unprogrammed, and the gate repeats it.
@@ -75,8 +87,19 @@
                 shadow_threshold = value[27:17];
             end
         end
+        if (epoch == core_reset_epoch && !limit_writes_off
+                && (limit_unknown || shadow_limit != limit_line[line])) begin
+            write_setting(DETAIL_LIMIT, {24'd0, limit_line[line]}, done);
+            if (done) begin
+                shadow_limit = limit_line[line];
+                limit_unknown = 1'b0;
+            end else begin
+                limit_unknown = 1'b1;
+            end
+        end
         if (epoch == core_reset_epoch && shadow_width == value[8:0]
-                && shadow_height == value[16:9] && shadow_threshold == value[27:17]) begin
+                && shadow_height == value[16:9] && shadow_threshold == value[27:17]
+                && (limit_writes_off || !limit_unknown && shadow_limit == limit_line[line])) begin
             shadow_valid = 1'b1;
             programmed_line = line;
             programmed_epoch = epoch;
@@ -170,7 +193,16 @@
                 end
             end
 
+            if (beat[8] && tuser_hooks) begin
+                limit_before_tuser(tuser_next);
+            end
             send_beat(beat, waited);
+            if (beat[8]) begin
+                tuser_edge_time[tuser_next] = core_edge_time;
+            end
+            if (beat[8] && tuser_hooks) begin
+                limit_after_tuser(tuser_next);
+            end
             if (waited > pixel_wait_worst) begin
                 pixel_wait_worst = waited;
             end
@@ -189,7 +221,7 @@
             // The next frame's registers may be written once this tuser is taken.
             if (beat[8]) begin
                 tuser_next++;
-                if (tuser_next < geometry_count && !programming) begin
+                if (tuser_next < geometry_count && !programming && !early_program_off) begin
                     automatic int line = tuser_next;
                     fork
                         program_geometry(line);
@@ -255,6 +287,20 @@
     longint beats_ignored = 0;
     int     mismatch_count = 0;
 
+    // Frames with two allowed outcomes
+    // A frame whose frame_alternate names an earlier frame of the same geometry
+    // may match either its own lines or that frame's, but one of them exactly.
+    // frame_outcome records which.
+    localparam int OUTCOME_NONE = 0;
+    localparam int OUTCOME_OWN = 1;
+    localparam int OUTCOME_ALTERNATE = 2;
+    localparam int OUTCOME_NEITHER = 3;
+
+    int     frame_alternate [FRAME_LIMIT];
+    int     frame_outcome [FRAME_LIMIT];
+    bit     own_match = 1'b1;
+    bit     alternate_match = 1'b1;
+
     function automatic void report_mismatch(input logic [17:0] got, input logic [17:0] expected);
         int width;
         int row;
@@ -304,15 +350,30 @@
             check_state = CHECK_FRAME;
             check_offset = 0;
             line_open_cycle[check_line] = core_cycle;
+            own_match = 1'b1;
+            alternate_match = 1'b1;
         end
 
         expected = expect_line[frame_expect_first[check_line] + check_offset][17:0];
-        if (got !== expected) begin
+        if (frame_alternate[check_line] >= 0) begin
+            own_match &= got === expected;
+            alternate_match &= got === expect_line[frame_expect_first[frame_alternate[check_line]]
+                                                   + check_offset][17:0];
+        end else if (got !== expected) begin
             report_mismatch(got, expected);
         end
         beats_checked++;
         check_offset++;
         if (check_offset == frame_expect_lines[check_line]) begin
+            if (frame_alternate[check_line] >= 0) begin
+                frame_outcome[check_line] = own_match ? OUTCOME_OWN
+                                          : alternate_match ? OUTCOME_ALTERNATE : OUTCOME_NEITHER;
+                if (!own_match && !alternate_match) begin
+                    mismatch_count++;
+                    fail($sformatf("frame %0d matches neither its own lines nor those of frame %0d",
+                                   check_line, frame_alternate[check_line]));
+                end
+            end
             line_done[check_line] = 1'b1;
             frames_checked++;
             check_state = (check_line == ignore_after_line) ? CHECK_IGNORE : CHECK_IDLE;
