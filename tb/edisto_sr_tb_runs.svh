// Runs of the edisto_sr testbench

    localparam int IDLE_CYCLES = 20000;

    // Reset edge phases, taken from an axi_clk rising edge
    localparam int PHASE_AFTER_EDGE = 0;
    localparam int PHASE_BEFORE_EDGE = 1;
    localparam int PHASE_AFTER_ODD = 2;
    localparam int PHASE_MID = 3;
    localparam int PHASE_BEFORE_ODD = 4;

    task automatic wait_phase(input int phase);
        case (phase)
            PHASE_AFTER_EDGE:  #0.3;
            PHASE_BEFORE_EDGE: #(axi_period_ns - 0.1);
            PHASE_AFTER_ODD:   #(period_ns + 0.3);
            PHASE_MID:         #(period_ns / 2.0 + 0.3);
            default:           #(period_ns - 0.1);
        endcase
    endtask

    // Power-on reset
    // Both resets start low. Port checks begin once the raw resets have had two
    // axi_clk edges, and output checks once both domains have left reset.
    task automatic power_on_reset();
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (2) begin
            @(posedge axi_clk);
        end
        reset_checks_on = 1'b1;
        repeat (6) begin
            @(posedge axi_clk);
        end
        #0.3;
        core_rst_n = 1'b1;
        @(posedge axi_clk);
        #(period_ns + 0.3);
        axi_rst_n = 1'b1;
        repeat (4) begin
            @(posedge axi_clk);
        end
        output_checks_on = 1'b1;
        progress_cycle = core_cycle;
    endtask

    task automatic start_stream();
        fork
            run_source();
        join_none
    endtask

    task automatic wait_lines(input int first, input int last);
        progress_watch = 1'b1;
        for (int line = first; line <= last; line++) begin
            wait_for_line(line);
        end
    endtask

    // Every frame in order, then a quiet spell in which no further beat may leave
    task automatic wait_all_frames();
        progress_watch = 1'b1;
        wait_lines(0, frame_count - 1);
        while (!source_done) begin
            @(posedge core_clk);
        end
        repeat (300) begin
            @(posedge core_clk);
        end
        progress_watch = 1'b0;
    endtask

    // LIMITED is expected where the model has a clamped sample in a frame since
    // the last clear. A frame whose events may fall either side of that clear
    // leaves the bit to the check of each STATUS read.
    task automatic check_final_status(input logic [31:0] sticky, input int frames);
        check_status_at_end(sticky);
        read_register(FRAME_COUNT, 32'(frames % 65536), OKAY, "FRAME_COUNT at the end");
    endtask

    task automatic check_status_at_end(input logic [31:0] sticky);
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] mask;
        logic [1:0]  response;
        bit          required;
        bit          allowed;

        wait_engine_idle(4000, "end of run");
        read_value(STATUS, data, response);
        limited_bounds($realtime, $realtime, required, allowed);
        expected = sticky | (required ? STATUS_LIMITED : 32'd0);
        mask = (allowed && !required) ? ~STATUS_LIMITED : '1;
        if (response !== OKAY || (data & mask) !== (expected & mask)) begin
            fail($sformatf("STATUS at the end read %08h with %s, expected %08h", data,
                           response_name(response), expected));
        end
    endtask

    task automatic print_window(input string name);
        if (window_time < 0.0) begin
            fail("the power window never opened");
        end else begin
            $display("FIGURE %s %0d", name, longint'($ceil(window_time)));
        end
    endtask

    // Output frame period over input pixels, worst pair of back-to-back frames
    function automatic real cycles_per_pixel();
        real worst;
        real value;

        worst = 0.0;
        if (frame_count < 2) begin
            fail("the throughput needs two frames back to back");
        end
        for (int line = 0; line + 1 < frame_count; line++) begin
            value = real'(line_open_cycle[line + 1] - line_open_cycle[line]) / real'(frame_pixels[line]);
            $display("  frames %0d and %0d: %0d cycles between det_tuser beats, %.2f cycles a pixel",
                     line, line + 1, line_open_cycle[line + 1] - line_open_cycle[line], value);
            if (value > worst) begin
                worst = value;
            end
        end
        return worst;
    endfunction

    task automatic wait_irq(input logic level, input int limit, input string what);
        for (int cycle = 0; cycle <= limit; cycle++) begin
            if (cfg_irq === level) begin
                return;
            end
            @(posedge axi_clk);
        end
        fail($sformatf("%s: cfg_irq not %b within %0d axi_clk cycles", what, level, limit));
    endtask

    task automatic read_sticky(output logic [31:0] sticky);
        logic [31:0] data;
        logic [1:0]  response;

        read_value(STATUS, data, response);
        if (response !== OKAY) begin
            fail($sformatf("STATUS read ended with %s", response_name(response)));
        end
        sticky = data & STATUS_STICKY;
    endtask

    task automatic check_busy(input logic expected, input string what);
        logic [31:0] data;
        logic [1:0]  response;

        read_value(STATUS, data, response);
        if (response !== OKAY || data[0] !== expected) begin
            fail($sformatf("%s: STATUS read %08h with %s, expected BUSY %b", what, data,
                           response_name(response), expected));
        end
    endtask

    // Streams checked whole
    task automatic run_stream_case();
        power_on_reset();
        load_tables();
        enable_engine(32'd0);
        start_stream();
        wait_all_frames();
    endtask

    task automatic run_workload();
        real figure;

        run_stream_case();
        figure = cycles_per_pixel();
        print_window("workload_window_ns");
        $display("FIGURE cycles_per_pixel %.2f", figure);
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding1_back_to_back_groups");
        check_pass("finding7_power_window");
        if (figure <= 66.0) begin
            check_pass("finding8_throughput");
        end
    endtask

    task automatic run_quarter();
        source_mode = SOURCE_RATE;
        source_wait_limit = 1;
        run_stream_case();
        print_window("quarter_window_ns");
        $display("  worst pixel wait %0d cycles", pixel_wait_worst);
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding7_power_window");
    endtask

    task automatic run_pixelrate();
        source_mode = SOURCE_RATE;
        source_wait_limit = 1;
        run_stream_case();
        $display("  worst pixel wait %0d cycles", pixel_wait_worst);
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding16_pixel_rate");
    endtask

    // Sparse texture at the pixel rate
    // At most one patch in 16 is textured, so the units idle between pixels for
    // far longer than a unit gate takes to close, and every pixel must still be
    // taken at the first edge. Between frames the bench waits for BUSY to fall
    // and leaves the engine alone, with no SRAM enabled, before the next frame.
    localparam int QUIET_CYCLES = 300;

    task automatic run_sparse();
        source_mode = SOURCE_RATE;
        source_wait_limit = 0;
        power_on_reset();
        load_tables();
        enable_engine(32'd0);
        beat_stop = frame_start_beat[0] + frame_pixels[0];
        start_stream();
        progress_watch = 1'b1;
        for (int line = 0; line < frame_count; line++) begin
            wait_for_line(line);
            wait_engine_idle(4000, $sformatf("after sparse frame %0d", line));
            probe_context = $sformatf("engine idle after frame %0d", line);
            sram_quiet = 1'b1;
            repeat (QUIET_CYCLES) begin
                @(posedge core_clk);
            end
            sram_quiet = 1'b0;
            beat_stop = (line + 1 < frame_count)
                      ? frame_start_beat[line + 1] + frame_pixels[line + 1] : STREAM_LIMIT;
        end
        while (!source_done) begin
            @(posedge core_clk);
        end
        progress_watch = 1'b0;
        $display("  worst pixel wait %0d cycles", pixel_wait_worst);
        check_final_status(STATUS_FRAME_DONE, frame_count);
    endtask

    task automatic run_frames();
        run_stream_case();
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding5_geometry_change");
        run_limit_frames(frame_count);
    endtask

    task automatic run_backpressure();
        source_mode = SOURCE_RANDOM;
        sink_mode = SINK_RANDOM;
        response_delay_max = 3;
        axi_idle_noise = 1'b1;
        run_stream_case();
        check_final_status(STATUS_FRAME_DONE, frame_count);
    endtask

    task automatic run_arith();
        run_stream_case();
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding2_rounding");
        run_limit_values(frame_count);
    endtask

    // Idle scene
    task automatic run_idle();
        cycle_limit = 200000;
        power_on_reset();
        load_tables();
        enable_engine(32'd0);
        repeat (100) begin
            @(posedge core_clk);
        end
        window_time = $realtime;
        print_window("idle_window_ns");
        probe_context = "idle engine";
        sram_quiet = 1'b1;
        repeat (IDLE_CYCLES) begin
            @(posedge core_clk);
        end
        sram_quiet = 1'b0;
        read_register(STATUS, 32'd0, OKAY, "STATUS when idle");
        read_register(FRAME_COUNT, 32'd0, OKAY, "FRAME_COUNT when idle");
        read_register(CTRL, CTRL_ENABLE, OKAY, "CTRL when idle");
        if (beats_taken != 0) begin
            fail("detail beats left an idle engine");
        end
        check_pass("finding7_power_window");
    endtask

    // Malformed frames
    // The source stops after each frame by count until that frame has left and
    // STATUS has been read and cleared, so each frame's status bits are its own.
    task automatic run_framing();
        logic [31:0] sticky;
        logic [31:0] expected;

        power_on_reset();
        load_tables();
        enable_engine(32'd0);
        write_register(STATUS, STATUS_STICKY, 4'hF, OKAY, "clear STATUS");
        beat_stop = frame_start_beat[0] + frame_pixels[0];
        start_stream();
        progress_watch = 1'b1;
        for (int line = 0; line < frame_count; line++) begin
            wait_for_line(line);
            repeat (16) begin
                @(posedge core_clk);
            end
            read_sticky(sticky);
            expected = STATUS_FRAME_DONE;
            if (frame_errors[line] != 0) begin
                expected |= STATUS_FRAME_ERROR;
            end
            if (frame_drops[line] != 0) begin
                expected |= STATUS_PIXEL_DROPPED;
            end
            if (sticky !== expected) begin
                fail($sformatf("STATUS after frame %0d has sticky bits %h, expected %h (%0d frame errors, %0d dropped pixels)",
                               line, sticky, expected, frame_errors[line], frame_drops[line]));
            end
            write_register(STATUS, STATUS_STICKY, 4'hF, OKAY, "clear STATUS");
            read_sticky(sticky);
            if (sticky !== 32'd0) begin
                fail($sformatf("STATUS sticky bits %h after a write of ones", sticky));
            end
            beat_stop = (line + 1 < frame_count)
                      ? frame_start_beat[line + 1] + frame_pixels[line + 1] : STREAM_LIMIT;
        end
        while (!source_done) begin
            @(posedge core_clk);
        end
        repeat (300) begin
            @(posedge core_clk);
        end
        progress_watch = 1'b0;
        read_register(FRAME_COUNT, 32'(frame_count), OKAY, "FRAME_COUNT at the end");
        check_pass("finding6_framing");
    endtask

    // Register behaviour with the engine disabled
    task automatic check_registers();
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        logic [31:0] data;
        bit          write_lost;
        bit          read_lost;
        bit          write_disturbed;
        bit          read_disturbed;
        longint      write_accepted;
        longint      read_accepted;

        // Reset values
        read_register(CTRL, 32'd0, OKAY, "CTRL reset value");
        read_register(STATUS, 32'd0, OKAY, "STATUS reset value");
        read_register(WIDTH, 32'd320, OKAY, "WIDTH reset value");
        read_register(HEIGHT, 32'd240, OKAY, "HEIGHT reset value");
        read_register(FLAT_THRESHOLD, 32'd0, OKAY, "FLAT_THRESHOLD reset value");
        read_register(FRAME_COUNT, 32'd0, OKAY, "FRAME_COUNT reset value");
        read_register(ID, BLOCK_ID, OKAY, "ID");
        read_register(DETAIL_LIMIT, 32'(LIMIT_RESET), OKAY, "DETAIL_LIMIT reset value");

        // WIDTH clamping, strobes and unlisted bits
        write_register(WIDTH, 32'd16, 4'hF, OKAY, "WIDTH write");
        read_register(WIDTH, 32'd16, OKAY, "WIDTH 16");
        write_register(WIDTH, 32'h0000_0101, 4'b0010, OKAY, "WIDTH byte 1");
        read_register(WIDTH, 32'd272, OKAY, "WIDTH after a byte 1 write");
        write_register(WIDTH, 32'h0000_0005, 4'b0001, OKAY, "WIDTH byte 0");
        read_register(WIDTH, 32'd261, OKAY, "WIDTH after a byte 0 write");
        write_register(WIDTH, 32'h0000_0033, 4'b0000, OKAY, "WIDTH no strobe");
        read_register(WIDTH, 32'd261, OKAY, "WIDTH after a write without strobes");
        write_register(WIDTH, 32'd1, 4'hF, OKAY, "WIDTH write");
        read_register(WIDTH, 32'd2, OKAY, "WIDTH 1 clamped");
        write_register(WIDTH, 32'd0, 4'hF, OKAY, "WIDTH write");
        read_register(WIDTH, 32'd2, OKAY, "WIDTH 0 clamped");
        write_register(WIDTH, 32'd321, 4'hF, OKAY, "WIDTH write");
        read_register(WIDTH, 32'd320, OKAY, "WIDTH 321 clamped");
        write_register(WIDTH, 32'h0000_01FF, 4'hF, OKAY, "WIDTH write");
        read_register(WIDTH, 32'd320, OKAY, "WIDTH 511 clamped");
        write_register(WIDTH, 32'hFFFF_FE10, 4'hF, OKAY, "WIDTH write");
        read_register(WIDTH, 32'd16, OKAY, "WIDTH with unlisted bits set");

        // HEIGHT
        write_register(HEIGHT, 32'd1, 4'hF, OKAY, "HEIGHT write");
        read_register(HEIGHT, 32'd2, OKAY, "HEIGHT 1 clamped");
        write_register(HEIGHT, 32'd241, 4'hF, OKAY, "HEIGHT write");
        read_register(HEIGHT, 32'd240, OKAY, "HEIGHT 241 clamped");
        write_register(HEIGHT, 32'd255, 4'hF, OKAY, "HEIGHT write");
        read_register(HEIGHT, 32'd240, OKAY, "HEIGHT 255 clamped");
        write_register(HEIGHT, 32'd100, 4'hF, OKAY, "HEIGHT write");
        read_register(HEIGHT, 32'd100, OKAY, "HEIGHT 100");
        write_register(HEIGHT, 32'hFFFF_FF05, 4'hF, OKAY, "HEIGHT write");
        read_register(HEIGHT, 32'd5, OKAY, "HEIGHT with unlisted bits set");

        // FLAT_THRESHOLD
        write_register(FLAT_THRESHOLD, 32'hFFFF_FFFF, 4'hF, OKAY, "FLAT_THRESHOLD write");
        read_register(FLAT_THRESHOLD, 32'd2047, OKAY, "FLAT_THRESHOLD all ones");
        write_register(FLAT_THRESHOLD, 32'h0000_0555, 4'hF, OKAY, "FLAT_THRESHOLD write");
        write_register(FLAT_THRESHOLD, 32'h0000_0200, 4'b0010, OKAY, "FLAT_THRESHOLD byte 1");
        read_register(FLAT_THRESHOLD, 32'h0000_0255, OKAY, "FLAT_THRESHOLD after a byte 1 write");
        check_limit_writes();

        // CTRL without ENABLE, STATUS and the read-only registers
        write_register(CTRL, 32'h0000_0006, 4'hF, OKAY, "CTRL write");
        read_register(CTRL, 32'h0000_0006, OKAY, "CTRL interrupt enables");
        write_register(CTRL, 32'h0000_0001, 4'b0000, OKAY, "CTRL no strobe");
        read_register(CTRL, 32'h0000_0006, OKAY, "CTRL after a write without strobes");
        write_register(CTRL, 32'hFFFF_FFF8, 4'hF, OKAY, "CTRL write");
        read_register(CTRL, 32'd0, OKAY, "CTRL with unlisted bits set");
        write_register(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write of ones");
        read_register(STATUS, 32'd0, OKAY, "STATUS after a write of ones");
        axi_acquire();
        axi_write(FRAME_COUNT, 32'h0000_1234, 4'hF, 0, write_response, write_lost,
                  write_disturbed, write_accepted);
        axi_write(ID, 32'd0, 4'hF, 0, write_response, write_lost, write_disturbed, write_accepted);
        axi_release();
        read_register(FRAME_COUNT, 32'd0, OKAY, "FRAME_COUNT after a write");
        read_register(ID, BLOCK_ID, OKAY, "ID after a write");
        check_limit_alone();

        // Unlisted and misaligned addresses
        check_refused(16'h003C);
        check_refused(16'h0020);
        check_refused(16'h0FFC);
        check_refused(16'h1200);
        check_refused(16'h1FFC);
        check_refused(16'h2800);
        check_refused(16'h4000);
        check_refused(16'h7FFC);
        check_refused(16'h0009);
        check_refused(16'h1001);
        check_refused(16'h2003);
        check_refused(16'h800E);
        write_register(WIDTH, 32'd200, 4'hF, OKAY, "WIDTH write");
        write_register(16'h000A, 32'd50, 4'hF, SLVERR, "misaligned write next to WIDTH");
        read_register(WIDTH, 32'd200, OKAY, "WIDTH after a misaligned write");

        // A write and a read offered in the same cycle: the write goes first
        axi_acquire();
        @(posedge axi_clk);
        fork
            axi_write(WIDTH, 32'd77, 4'hF, 0, write_response, write_lost, write_disturbed,
                      write_accepted);
            axi_read(WIDTH, 0, data, read_response, read_lost, read_disturbed, read_accepted);
        join
        axi_release();
        if (write_response !== OKAY || read_response !== OKAY || data !== 32'd77) begin
            fail($sformatf("write and read of WIDTH in one cycle: write %s, read %s of %0d, expected 77",
                           response_name(write_response), response_name(read_response), data));
        end
        shadow_valid = 1'b0;
    endtask

    // DETAIL_LIMIT write rule
    // Bits 7..0 are taken under cfg_wstrb[0], a byte above 128 is stored as 128
    // and bits 31..8 are ignored.
    task automatic write_limit(input logic [31:0] data, input logic [3:0] strobe,
                               input logic [7:0] expected);
        string what;

        what = $sformatf("DETAIL_LIMIT after a write of %08h with strobes %b", data, strobe);
        write_register(DETAIL_LIMIT, data, strobe, OKAY, what);
        read_register(DETAIL_LIMIT, {24'd0, expected}, OKAY, what);
    endtask

    task automatic check_limit_writes();
        write_limit(32'h0000_0055, 4'hF, 8'h55);
        write_limit(32'd200, 4'hF, 8'd128);
        write_limit(32'h0000_0100, 4'hF, 8'd0);
        write_limit(32'h0000_0180, 4'hF, 8'd128);
        write_limit(32'h0000_007F, 4'hF, 8'd127);
        write_limit(32'h0000_0081, 4'hF, 8'd128);
        write_limit(32'h0000_0001, 4'hF, 8'd1);
        write_limit(32'h0000_00FF, 4'hF, 8'd128);
        write_limit(32'hFFFF_FF05, 4'hF, 8'd5);
        write_limit(32'h0000_0040, 4'b1110, 8'd5);
        write_limit(32'h0000_0040, 4'b0000, 8'd5);
        write_limit(32'h0000_0040, 4'b0001, 8'd64);
        write_limit(32'h0000_0000, 4'b0001, 8'd0);
        write_limit(32'h0000_0080, 4'hF, 8'd128);
    endtask

    // DETAIL_LIMIT beside the other registers
    // With every writable register away from its reset value, a write of
    // DETAIL_LIMIT must change no other register, and writes of the others must
    // leave DETAIL_LIMIT as it is. CTRL and DETAIL_LIMIT are restored after.
    task automatic read_all_registers(input logic [31:0] width, input logic [31:0] height,
                                      input logic [31:0] threshold, input logic [31:0] control,
                                      input logic [7:0] limit, input string what);
        read_register(CTRL, control, OKAY, {what, ": CTRL"});
        read_register(STATUS, 32'd0, OKAY, {what, ": STATUS"});
        read_register(WIDTH, width, OKAY, {what, ": WIDTH"});
        read_register(HEIGHT, height, OKAY, {what, ": HEIGHT"});
        read_register(FLAT_THRESHOLD, threshold, OKAY, {what, ": FLAT_THRESHOLD"});
        read_register(FRAME_COUNT, 32'd0, OKAY, {what, ": FRAME_COUNT"});
        read_register(ID, BLOCK_ID, OKAY, {what, ": ID"});
        read_register(DETAIL_LIMIT, {24'd0, limit}, OKAY, {what, ": DETAIL_LIMIT"});
    endtask

    task automatic check_limit_alone();
        logic [1:0] response;
        bit         lost;
        bit         disturbed;
        longint     accepted;

        write_register(CTRL, CTRL_IRQ_DONE | CTRL_IRQ_ERROR, 4'hF, OKAY, "CTRL write");
        write_register(WIDTH, 32'd77, 4'hF, OKAY, "WIDTH write");
        write_register(HEIGHT, 32'd55, 4'hF, OKAY, "HEIGHT write");
        write_register(FLAT_THRESHOLD, 32'h0000_03A5, 4'hF, OKAY, "FLAT_THRESHOLD write");
        write_register(DETAIL_LIMIT, 32'd42, 4'hF, OKAY, "DETAIL_LIMIT write");
        read_all_registers(32'd77, 32'd55, 32'h0000_03A5, CTRL_IRQ_DONE | CTRL_IRQ_ERROR, 8'd42,
                           "after a DETAIL_LIMIT write");
        write_register(DETAIL_LIMIT, 32'hFFFF_FF13, 4'hF, OKAY, "DETAIL_LIMIT write");
        read_all_registers(32'd77, 32'd55, 32'h0000_03A5, CTRL_IRQ_DONE | CTRL_IRQ_ERROR, 8'h13,
                           "after a DETAIL_LIMIT write with high bits set");

        write_register(CTRL, CTRL_IRQ_DONE, 4'hF, OKAY, "CTRL write");
        write_register(WIDTH, 32'd99, 4'hF, OKAY, "WIDTH write");
        write_register(HEIGHT, 32'd33, 4'hF, OKAY, "HEIGHT write");
        write_register(FLAT_THRESHOLD, 32'h0000_0111, 4'hF, OKAY, "FLAT_THRESHOLD write");
        write_register(STATUS, 32'hFFFF_FFFF, 4'hF, OKAY, "STATUS write of ones");
        axi_acquire();
        axi_write(FRAME_COUNT, 32'h0000_00FF, 4'hF, 0, response, lost, disturbed, accepted);
        axi_write(ID, 32'h0000_00FF, 4'hF, 0, response, lost, disturbed, accepted);
        axi_release();
        read_all_registers(32'd99, 32'd33, 32'h0000_0111, CTRL_IRQ_DONE, 8'h13,
                           "after writes of the other registers");

        write_register(CTRL, 32'd0, 4'hF, OKAY, "CTRL restored");
        write_register(DETAIL_LIMIT, 32'(LIMIT_RESET), 4'hF, OKAY, "DETAIL_LIMIT restored");
        read_register(DETAIL_LIMIT, 32'(LIMIT_RESET), OKAY, "DETAIL_LIMIT restored");
        shadow_limit = LIMIT_RESET;
    endtask

    task automatic check_refused(input logic [15:0] address);
        read_register(address, 32'd0, SLVERR, "read of an unlisted or misaligned address");
        write_register(address, 32'hA5A5_A5A5, 4'hF, SLVERR,
                       "write to an unlisted or misaligned address");
    endtask

    // Byte strobes into table words that the engine never reads
    // Projection words 8 to 63 are unused, and the bank words of an anchor
    // outside the nonzero set are never read because such an anchor never wins.
    task automatic check_table_strobes();
        int          anchor;
        logic [15:0] bank_word;
        logic [15:0] dictionary_word;

        write_register(16'h1048, 32'h1122_3344, 4'hF, OKAY, "projection word 9");
        write_register(16'h104C, 32'h5566_7788, 4'hF, OKAY, "projection word 9");
        write_register(16'h1048, 32'hAABB_CCDD, 4'b0101, OKAY, "projection bytes 0 and 2");
        read_register(16'h1048, 32'h11BB_33DD, OKAY, "projection lower half after strobes");
        read_register(16'h104C, 32'h5566_7788, OKAY, "projection upper half untouched");
        write_register(16'h104C, 32'h99AA_BBCC, 4'b1010, OKAY, "projection bytes 5 and 7");
        read_register(16'h104C, 32'h9966_BB88, OKAY, "projection upper half after strobes");
        read_register(16'h1048, 32'h11BB_33DD, OKAY, "projection lower half untouched");
        write_register(16'h104C, 32'h0102_0304, 4'b0000, OKAY, "projection without strobes");
        read_register(16'h104C, 32'h9966_BB88, OKAY, "projection after a write without strobes");
        table_image[32'h1048] = 32'h11BB_33DD;
        table_image[32'h104C] = 32'h9966_BB88;

        anchor = 1;
        while (anchor < 255 && table_image.exists(int'(16'h8000 | ((4 * anchor) << 3)))) begin
            anchor++;
        end
        bank_word = 16'hE000 | 16'((4 * anchor + 2) << 3);
        write_register(bank_word, 32'h7654_3210, 4'hF, OKAY, "unused bank word");
        write_register(bank_word, 32'hFFEE_DDCC, 4'b1001, OKAY, "unused bank word bytes 0 and 3");
        read_register(bank_word, 32'hFF54_32CC, OKAY, "unused bank word after strobes");
        table_image[int'(bank_word)] = 32'hFF54_32CC;

        dictionary_word = 16'h2000 | 16'((8 * anchor) + 4);
        write_register(dictionary_word, 32'h8000_007F, 4'b1001, OKAY, "zero anchor bytes 4 and 7");
        read_register(dictionary_word, 32'h8000_007F, OKAY, "zero anchor after strobes");
        write_register(dictionary_word, 32'd0, 4'hF, OKAY, "zero anchor restored");
        read_register(dictionary_word, 32'd0, OKAY, "zero anchor restored");
    endtask

    // Table accesses after a rest
    // Each access starts after GATE_REST cycles without one, so the unit gate of
    // its SRAM has closed. The words are never read by the engine: projection
    // words 8 to 63, the bank words of an anchor outside the nonzero set, and a
    // zero anchor's dictionary word, which is restored.
    localparam int GATE_REST = 40;

    task automatic rested_access(input int unit, input logic [15:0] address,
                                 input logic [31:0] data, input bit is_write);
        string what;

        what = $sformatf("%s of table word %04h after a rest", transfer_kind(!is_write), address);
        repeat (GATE_REST) begin
            @(posedge core_clk);
        end
        probe_context = what;
        gate_probe_unit = unit;
        gate_probe_count++;
        if (is_write) begin
            write_register(address, data, 4'hF, OKAY, what);
        end else begin
            read_register(address, data, OKAY, what);
        end
    endtask

    task automatic check_rested_tables();
        int          anchor;
        logic [15:0] address;
        logic [31:0] data;

        anchor = 1;
        while (anchor < 255 && table_image.exists(int'(16'h8000 | ((4 * anchor) << 3)))) begin
            anchor++;
        end

        address = 16'h1060;
        data = 32'h2468_ACE1;
        rested_access(UNIT_FEATURE, address, data, 1'b1);
        rested_access(UNIT_FEATURE, address, data, 1'b0);
        table_image[int'(address)] = data;

        for (int bank = 0; bank < 4; bank++) begin
            address = 16'h8000 | 16'(bank << 13) | 16'((4 * anchor + 1) << 3) | 16'(4 * (bank % 2));
            data = 32'h1357_9BDF ^ 32'(bank * 32'h0101_0101);
            rested_access(UNIT_REGRESS, address, data, 1'b1);
            rested_access(UNIT_REGRESS, address, data, 1'b0);
            table_image[int'(address)] = data;
        end

        address = 16'h2000 | 16'(8 * anchor);
        rested_access(UNIT_SEARCH, address, 32'h0102_0304, 1'b1);
        rested_access(UNIT_SEARCH, address, 32'h0102_0304, 1'b0);
        rested_access(UNIT_SEARCH, address, 32'd0, 1'b1);
        rested_access(UNIT_SEARCH, address, 32'd0, 1'b0);
    endtask

    // Tables, disable and interrupts
    task automatic run_tables();
        logic [31:0] sticky;
        longint      beats_at_disable;

        if (disable_beat < 0 || rewrite_count == 0) begin
            stop_run("the tables case needs disable.hex and tables2.hex");
        end
        power_on_reset();
        check_registers();
        load_tables();
        verify_tables("after loading", -1);
        check_table_strobes();

        // Frame 0 with the first tables, frame 1 cut by a disable
        source_mode = SOURCE_RATE;
        beat_stop = disable_beat;
        ignore_after_line = 0;
        progress_watch = 1'b1;
        enable_engine(CTRL_IRQ_DONE);
        start_stream();

        // Table access while the engine runs
        while (pixels_taken < 20) begin
            @(posedge core_clk);
        end
        for (int index = 0; index < rewrite_count; index++) begin
            write_register(rewrite_line[index][47:32], rewrite_line[index][31:0], 4'hF, SLVERR,
                           "table write while enabled");
        end
        read_register(rewrite_line[0][47:32], 32'd0, SLVERR, "table read while enabled");
        check_busy(1'b1, "STATUS while frame 0 runs");

        // Frame done interrupt
        wait_for_line(0);
        wait_irq(1'b1, 16, "FRAME_DONE with IRQ_DONE_EN");
        read_sticky(sticky);
        if (sticky !== STATUS_FRAME_DONE) begin
            fail($sformatf("STATUS sticky bits %h after frame 0, expected FRAME_DONE alone", sticky));
        end
        read_register(FRAME_COUNT, 32'd1, OKAY, "FRAME_COUNT after frame 0");
        write_register(STATUS, STATUS_FRAME_DONE, 4'hF, OKAY, "clear FRAME_DONE");
        wait_irq(1'b0, 16, "FRAME_DONE cleared");

        // Disable with a partial group collecting
        while (beat_next < disable_beat) begin
            @(posedge core_clk);
        end
        disable_engine(32'd0);
        beats_at_disable = beats_taken;
        wait_engine_idle(2000, "flush after clearing ENABLE");
        repeat (50) begin
            @(posedge core_clk);
        end
        if (beats_taken - beats_at_disable > 1) begin
            fail($sformatf("%0d detail beats left after ENABLE was cleared",
                           beats_taken - beats_at_disable));
        end
        if (cfg_irq !== 1'b0) begin
            fail("cfg_irq high with both interrupt enables clear");
        end

        // Rewrite while idle, then frames 2 and 3 with the new tables
        for (int index = 0; index < rewrite_count; index++) begin
            write_table_line(rewrite_line[index], "table rewrite while idle");
        end
        verify_tables("after the rewrite", -1);
        check_rested_tables();
        ignore_after_line = -1;
        resync_pending = 1'b1;
        beat_stop = STREAM_LIMIT;
        enable_engine(CTRL_IRQ_ERROR);
        wait_lines(1, frame_count - 1);
        while (!source_done) begin
            @(posedge core_clk);
        end
        repeat (100) begin
            @(posedge core_clk);
        end
        if (cfg_irq !== 1'b0) begin
            fail("cfg_irq high with FRAME_DONE set but only IRQ_ERROR_EN");
        end

        // Pixel dropped interrupt
        send_loose_pixels(3);
        wait_irq(1'b1, 16, "PIXEL_DROPPED with IRQ_ERROR_EN");
        read_sticky(sticky);
        if (sticky !== (STATUS_FRAME_DONE | STATUS_PIXEL_DROPPED)) begin
            fail($sformatf("STATUS sticky bits %h after loose pixels, expected FRAME_DONE and PIXEL_DROPPED",
                           sticky));
        end
        write_register(STATUS, STATUS_PIXEL_DROPPED, 4'hF, OKAY, "clear PIXEL_DROPPED");
        wait_irq(1'b0, 16, "PIXEL_DROPPED cleared");
        repeat (100) begin
            @(posedge core_clk);
        end
        run_disable_sweep();
        progress_watch = 1'b0;
        read_register(FRAME_COUNT, 32'(frame_count), OKAY, "FRAME_COUNT at the end");
        check_pass("finding3_disable_flush");
        check_pass("findingE5_limit_write_rule");
        check_pass("findingE4_limit_write_alone");
    endtask

    // Disable at many points of a flat frame
    // A flat frame runs at a few cycles a pixel, so the overlap-add often has a
    // detail word waiting for its SRAM slot when ENABLE falls. Each frame is cut
    // at another point, and after the next enable the engine must stay idle.
    localparam int SWEEP_FRAMES = 12;
    localparam int SWEEP_WIDTH = 24;
    localparam int SWEEP_HEIGHT = 12;

    bit sweep_stop = 1'b0;

    task automatic send_sweep_frame();
        int   waited;
        logic last;

        for (int y = 0; y < SWEEP_HEIGHT && !sweep_stop; y++) begin
            for (int x = 0; x < SWEEP_WIDTH && !sweep_stop; x++) begin
                last = x == SWEEP_WIDTH - 1;
                send_beat({2'b00, last, 1'(x == 0 && y == 0), 8'(29 * x + 71 * y)}, waited);
            end
        end
    endtask

    task automatic run_disable_sweep();
        logic [31:0] sticky_before;
        logic [31:0] sticky;
        longint      beats_at_disable;
        longint      start;

        read_sticky(sticky_before);
        write_register(WIDTH, SWEEP_WIDTH, 4'hF, OKAY, "WIDTH of the sweep");
        write_register(HEIGHT, SWEEP_HEIGHT, 4'hF, OKAY, "HEIGHT of the sweep");
        write_register(FLAT_THRESHOLD, 32'd2047, 4'hF, OKAY, "FLAT_THRESHOLD of the sweep");
        shadow_valid = 1'b0;
        for (int attempt = 0; attempt < SWEEP_FRAMES; attempt++) begin
            check_state = CHECK_IGNORE;
            sweep_stop = 1'b0;
            start = pixels_taken;
            fork
                send_sweep_frame();
            join_none
            while (pixels_taken < start + 40 + 13 * attempt) begin
                @(posedge core_clk);
            end
            repeat (attempt % 4) begin
                @(posedge core_clk);
            end
            if (attempt == 0) begin
                check_busy(1'b1, "STATUS while a flat frame runs");
            end
            disable_engine(32'd0);
            beats_at_disable = beats_taken;
            sweep_stop = 1'b1;
            wait_engine_idle(2000, "flush in the disable sweep");
            if (beats_taken - beats_at_disable > 1) begin
                fail($sformatf("%0d detail beats left after ENABLE was cleared in sweep frame %0d",
                               beats_taken - beats_at_disable, attempt));
            end

            // Nothing may leave an engine that has been flushed and enabled again.
            check_state = CHECK_WAIT;
            enable_engine(32'd0);
            repeat (200) begin
                @(posedge core_clk);
            end
            check_busy(1'b0, $sformatf("STATUS after sweep frame %0d was cut", attempt));
        end
        read_sticky(sticky);
        if (sticky !== sticky_before) begin
            fail($sformatf("STATUS sticky bits %h after the disable sweep, expected %h", sticky,
                           sticky_before));
        end
    endtask

    // Transfer aimed at by a reset
    bit          aimed_active = 1'b0;
    bit          aimed_done = 1'b1;
    bit          aimed_read = 1'b0;
    logic [1:0]  aimed_response = 2'b00;
    logic [31:0] aimed_data = 32'd0;
    bit          aimed_lost = 1'b0;
    bit          aimed_disturbed = 1'b0;
    longint      aimed_accepted = 0;

    function automatic string transfer_kind(input bit is_read);
        return is_read ? "read" : "write";
    endfunction

    task automatic start_aimed_write(input logic [15:0] address, input logic [31:0] data,
                                     input int hold);
        aimed_active = 1'b1;
        aimed_done = 1'b0;
        aimed_read = 1'b0;
        fork
            begin
                axi_write(address, data, 4'hF, hold, aimed_response, aimed_lost, aimed_disturbed,
                          aimed_accepted);
                aimed_done = 1'b1;
            end
        join_none
    endtask

    task automatic start_aimed_read(input logic [15:0] address);
        aimed_active = 1'b1;
        aimed_done = 1'b0;
        aimed_read = 1'b1;
        fork
            begin
                axi_read(address, 0, aimed_data, aimed_response, aimed_lost, aimed_disturbed,
                         aimed_accepted);
                aimed_done = 1'b1;
            end
        join_none
    endtask

    task automatic wait_taken(input int taken_before);
        wait (accept_count != taken_before);
    endtask

    // The reset tests own the bus from the aimed transfer to the re-enable.
    task automatic take_bus();
        hold_programming = 1'b1;
        axi_acquire();
    endtask

    task automatic give_bus();
        hold_programming = 1'b0;
        axi_release();
    endtask

    // Core reset pulse from now, released at a phase
    longint rise_axi_cycle = 0;
    real    rise_time = 0.0;

    task automatic pulse_core_reset(input int rise_phase);
        core_rst_n = 1'b0;
        repeat (5) begin
            @(posedge axi_clk);
        end
        wait_phase(rise_phase);
        core_rst_n = 1'b1;
        rise_time = $realtime;
        rise_axi_cycle = axi_cycle;
        fork
            begin
                repeat (4) begin
                    @(posedge core_clk);
                end
                #0.1;
                if (pix_tready !== 1'b1) begin
                    fail("pix_tready not high four core_clk cycles after core_rst_n rose");
                end
            end
        join_none
    endtask

    // First access after a core reset, then registers and tables
    // A transfer still waiting from taken_before the reset is the first access.
    // Otherwise a read of WIDTH is offered in the first axi_clk cycle.
    task automatic after_core_reset(input string what, input int skip_address);
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        bit          is_read;
        bit          new_read;
        longint      accepted;
        longint      offered;

        offered = rise_axi_cycle;
        new_read = 1'b1;
        $display("RESET %s: core_rst_n low from %.2f to %.2f ns", what, core_fall_time, rise_time);
        if (aimed_active) begin
            while (!aimed_done) begin
                @(posedge axi_clk);
            end
            aimed_active = 1'b0;
            accepted = aimed_accepted;
            response = aimed_response;
            data = aimed_data;
            lost = aimed_lost;
            is_read = aimed_read;
            new_read = aimed_lost || aimed_accepted <= rise_axi_cycle;
            $display("  aimed %s taken at axi_clk edge %0d from the rise, ended %s",
                     transfer_kind(aimed_read), aimed_accepted - rise_axi_cycle,
                     aimed_lost ? "lost" : response_name(aimed_response));
        end
        if (new_read) begin
            @(posedge axi_clk);
            offered = axi_cycle - 1;
            axi_read(WIDTH, 0, data, response, lost, disturbed, accepted);
            is_read = 1'b1;
        end
        if (lost) begin
            fail($sformatf("%s: first access after the reset was lost", what));
        end else begin
            $display("  first access taken at axi_clk edge %0d, %s", accepted - offered,
                     response_name(response));
            if (accepted - offered > 4) begin
                fail($sformatf("%s: first access taken at axi_clk edge %0d after core_rst_n rose, later than four",
                               what, accepted - offered));
            end
            if (response !== OKAY || (is_read && data !== 32'd320)) begin
                fail($sformatf("%s: first access after the reset ended with %s, data %08h, expected OKAY and WIDTH 320",
                               what, response_name(response), data));
            end
        end

        read_raw_check(CTRL, 32'd0, {what, ": CTRL"});
        read_raw_check(STATUS, 32'd0, {what, ": STATUS"});
        read_raw_check(WIDTH, 32'd320, {what, ": WIDTH"});
        read_raw_check(HEIGHT, 32'd240, {what, ": HEIGHT"});
        read_raw_check(FLAT_THRESHOLD, 32'd0, {what, ": FLAT_THRESHOLD"});
        read_raw_check(FRAME_COUNT, 32'd0, {what, ": FRAME_COUNT"});
        read_raw_check(ID, BLOCK_ID, {what, ": ID"});
        axi_release();
        verify_tables(what, skip_address);
        axi_acquire();
    endtask

    task automatic read_raw_check(input logic [15:0] address, input logic [31:0] expected,
                                  input string what);
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        longint      accepted;

        axi_read(address, 0, data, response, lost, disturbed, accepted);
        if (lost || disturbed || response !== OKAY || data !== expected) begin
            fail($sformatf("%s read %08h with %s, expected %08h", what, data,
                           response_name(response), expected));
        end
    endtask

    task automatic resume_after_core_reset(input int frames_allowed);
        bit done;

        tuser_stop = frames_allowed;
        resync_pending = 1'b1;
        write_setting(CTRL, CTRL_ENABLE, done);
        engine_enabled = done;
    endtask

    // Transfer queued when the core reset falls
    // The first transfer's response is held, so the slave has buffered the
    // second but not started it. The core reset falls meanwhile, and the second
    // must end with SLVERR once the first response is taken.
    localparam int QUEUE_HOLD = 40;

    task automatic queued_across_reset(input bit read_first);
        logic [31:0] data;
        logic [1:0]  first_response;
        logic [1:0]  second_response;
        bit          first_lost;
        bit          second_lost;
        bit          disturbed;
        longint      accepted;
        bit          second_offered;
        int          second_base;
        string       what;

        what = read_first ? "write queued behind a read" : "read queued behind a write";
        second_offered = 1'b0;
        second_base = 0;
        axi_acquire();
        fork
            begin
                if (read_first) begin
                    axi_read(WIDTH, QUEUE_HOLD, data, first_response, first_lost, disturbed,
                             accepted);
                end else begin
                    axi_write(HEIGHT, 32'd100, 4'hF, QUEUE_HOLD, first_response, first_lost,
                              disturbed, accepted);
                end
            end
            begin
                while ((read_first ? cfg_rvalid : cfg_bvalid) !== 1'b1) begin
                    @(posedge axi_clk);
                end
                second_base = accept_count;
                second_offered = 1'b1;
                if (read_first) begin
                    axi_write(FLAT_THRESHOLD, 32'd9, 4'hF, 0, second_response, second_lost,
                              disturbed, accepted);
                end else begin
                    axi_read(WIDTH, 0, data, second_response, second_lost, disturbed, accepted);
                end
            end
            begin
                wait (second_offered && accept_count != second_base);
                wait_phase(PHASE_AFTER_EDGE);
                pulse_core_reset(PHASE_MID);
            end
        join
        if (first_lost || first_response !== OKAY) begin
            fail($sformatf("%s: the first transfer ended %s, expected OKAY", what,
                           first_lost ? "lost" : response_name(first_response)));
        end
        if (second_lost || second_response !== SLVERR) begin
            fail($sformatf("%s: the queued transfer ended %s, expected SLVERR", what,
                           second_lost ? "lost" : response_name(second_response)));
        end
        repeat (4) begin
            @(posedge axi_clk);
        end
        read_raw_check(HEIGHT, 32'd240, {what, ": HEIGHT"});
        read_raw_check(FLAT_THRESHOLD, 32'd0, {what, ": FLAT_THRESHOLD"});
        axi_release();
    endtask

    // Core reset against a transfer at every phase
    // The reset falls 0.3 ns after a core_clk edge that is also an axi_clk edge
    // (fall 0) or after the core_clk edge between two (fall 1). One transfer is
    // offered after the core_clk edge that lies offset cycles from that edge, from
    // RESET_REACH before it to RESET_REACH after it: a register write, a register
    // read, a table write of the word's own value, or a table read. A transfer
    // taken before the rise must leave the register at its reset value, and one
    // taken after it must end with OKAY.
    localparam int RESET_REACH = 8;
    localparam int RESET_KINDS = 4;
    localparam logic [31:0] RESET_THRESHOLD = 32'h0000_05A3;

    int reset_taken = 0;

    function automatic string transfer_name(input int kind);
        case (kind)
            0:       return "register write";
            1:       return "register read";
            2:       return "table write";
            default: return "table read";
        endcase
    endfunction

    function automatic string fall_name(input int fall);
        if (fall == 0) begin
            return "after an axi_clk edge";
        end
        return "between axi_clk edges";
    endfunction

    task automatic reset_against_transfer(input int kind, input int fall, input int offset);
        logic [47:0] line;
        logic [31:0] data;
        logic [31:0] expected;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        longint      accepted;
        bit          after_rise;
        longint      fall_cycle;
        string       what;

        line = table_line[(kind * 17 + offset + RESET_REACH) % table_count];
        line[31:0] = table_image[int'(line[47:32])];
        what = $sformatf("reset sweep, %s offered %0d cycles from the fall %s", transfer_name(kind),
                         offset, fall_name(fall));
        probe_context = what;
        @(posedge axi_clk);
        fork
            begin
                repeat (RESET_REACH + fall + offset) begin
                    @(posedge core_clk);
                end
                case (kind)
                    0: axi_write(FLAT_THRESHOLD, RESET_THRESHOLD, 4'hF, 0, response, lost,
                                 disturbed, accepted);
                    1: axi_read(WIDTH, 0, data, response, lost, disturbed, accepted);
                    2: axi_write(line[47:32], line[31:0], 4'hF, 0, response, lost, disturbed,
                                 accepted);
                    default: axi_read(line[47:32], 0, data, response, lost, disturbed, accepted);
                endcase
            end
            begin
                repeat (RESET_REACH + fall) begin
                    @(posedge core_clk);
                end
                #0.3;
                fall_cycle = axi_cycle;
                pulse_core_reset(PHASE_MID);
            end
        join

        after_rise = accepted > rise_axi_cycle;
        if (accepted > fall_cycle && !after_rise) begin
            reset_taken++;
        end
        if (lost) begin
            fail($sformatf("%s: the transfer was lost", what));
        end else if (after_rise && response !== OKAY) begin
            fail($sformatf("%s: taken after the rise and ended with %s", what,
                           response_name(response)));
        end else if (kind % 2 == 1 && response === OKAY) begin
            expected = (kind == 1) ? 32'd320 : line[31:0];
            if (data !== expected) begin
                fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
            end
        end else if (kind % 2 == 1 && data !== 32'd0) begin
            fail($sformatf("%s: read %08h with SLVERR, expected 0", what, data));
        end

        repeat (2) begin
            @(posedge axi_clk);
        end
        case (kind)
            0: read_raw_check(FLAT_THRESHOLD, after_rise ? RESET_THRESHOLD : 32'd0, what);
            2: read_raw_check(line[47:32], line[31:0], what);
            default: read_raw_check(WIDTH, 32'd320, what);
        endcase
    endtask

    // Core reset at five phases
    // Each reset cuts the frames in flight. The frame sent after the engine is
    // enabled again is checked, and frame 4 is never cut.
    task automatic run_reset_core();
        int taken_before;
        int interrupted;

        if (frame_count < 5 || table_count < 103) begin
            stop_run("the reset_core case needs five frames and the full tables");
        end
        progress_watch = 1'b1;
        tuser_stop = 1;
        power_on_reset();
        load_tables();
        enable_engine(32'd0);
        start_stream();

        // 1: mid-frame input, a write just taken, 0.3 ns after an edge
        while (pixels_taken < frame_start_beat[0] + 30) begin
            @(posedge core_clk);
        end
        take_bus();
        taken_before = accept_count;
        start_aimed_write(FLAT_THRESHOLD, {21'd0, shadow_threshold}, -1);
        wait_taken(taken_before);
        wait_phase(PHASE_AFTER_EDGE);
        pulse_core_reset(PHASE_AFTER_ODD);
        after_core_reset("core reset 1", -1);
        resume_after_core_reset(2);
        give_bus();

        // 2: detail port stalled with a beat waiting, a read taken, just taken_before an edge
        while (!(check_line == 1 && check_state == CHECK_FRAME && check_offset >= 12)) begin
            @(posedge core_clk);
        end
        sink_hold = 1'b1;
        while (det_tvalid !== 1'b1) begin
            @(posedge core_clk);
        end
        take_bus();
        taken_before = accept_count;
        start_aimed_read(WIDTH);
        wait_taken(taken_before);
        wait_phase(PHASE_BEFORE_EDGE);
        pulse_core_reset(PHASE_BEFORE_EDGE);
        sink_hold = 1'b0;
        after_core_reset("core reset 2", -1);

        // 3: engine disabled and idle, a table write in progress
        // The rewrites store the values already held. The word written when the
        // reset fell may be lost, so it is left out and written again.
        axi_release();
        write_table_line(table_line[100], "table rewrite");
        write_table_line(table_line[101], "table rewrite");
        axi_acquire();
        interrupted = int'(table_line[102][47:32]);
        taken_before = accept_count;
        start_aimed_write(table_line[102][47:32], table_line[102][31:0], 0);
        wait_taken(taken_before);
        wait_phase(PHASE_AFTER_ODD);
        pulse_core_reset(PHASE_MID);
        after_core_reset("core reset 3", interrupted);
        axi_release();
        write_table_line(table_line[102], "table word written again");
        read_register(table_line[102][47:32], table_line[102][31:0], OKAY,
                      "table word written again");
        axi_acquire();
        resume_after_core_reset(4);
        give_bus();

        // 4: frame 2 leaving and frame 3 arriving, a read offered but not taken, mid-cycle
        while (beat_next < frame_start_beat[3] + 10) begin
            @(posedge core_clk);
        end
        take_bus();
        @(posedge axi_clk);
        start_aimed_read(WIDTH);
        wait_phase(PHASE_MID);
        pulse_core_reset(PHASE_AFTER_EDGE);
        after_core_reset("core reset 4", -1);
        resume_after_core_reset(4);
        give_bus();

        // 5: engine enabled and waiting for a frame, a read offered after the window
        repeat (400) begin
            @(posedge core_clk);
        end
        take_bus();
        @(posedge axi_clk);
        wait_phase(PHASE_BEFORE_ODD);
        fork
            begin
                repeat (3) begin
                    @(posedge axi_clk);
                end
                start_aimed_read(WIDTH);
            end
        join_none
        pulse_core_reset(PHASE_BEFORE_ODD);
        after_core_reset("core reset 5", -1);
        resume_after_core_reset(5);
        give_bus();

        // Frame 4 whole
        wait_lines(4, 4);
        while (!source_done) begin
            @(posedge core_clk);
        end
        repeat (300) begin
            @(posedge core_clk);
        end
        progress_watch = 1'b0;
        read_register(FRAME_COUNT, 32'd1, OKAY, "FRAME_COUNT after the last reset");
        if (!line_done[4]) begin
            fail("frame 4 was not checked");
        end

        // Both resets with the synchronizers bypassed
        leave_edge();
        test_mode = 1'b1;
        repeat (2) begin
            @(posedge axi_clk);
        end
        wait_phase(PHASE_AFTER_EDGE);
        core_rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (5) begin
            @(posedge axi_clk);
        end
        wait_phase(PHASE_MID);
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (2) begin
            @(posedge axi_clk);
        end
        leave_edge();
        test_mode = 1'b0;
        repeat (4) begin
            @(posedge axi_clk);
        end
        read_register(CTRL, 32'd0, OKAY, "CTRL after a reset in test mode");
        read_register(WIDTH, 32'd320, OKAY, "WIDTH after a reset in test mode");
        read_register(STATUS, 32'd0, OKAY, "STATUS after a reset in test mode");

        // A transfer waiting behind a held response
        queued_across_reset(1'b1);
        queued_across_reset(1'b0);

        // A transfer at every phase around the fall
        axi_acquire();
        for (int kind = 0; kind < RESET_KINDS; kind++) begin
            for (int fall = 0; fall < 2; fall++) begin
                for (int offset = -RESET_REACH; offset <= RESET_REACH; offset++) begin
                    reset_against_transfer(kind, fall, offset);
                end
            end
        end
        $display("  reset sweep: %0d transfers taken while core_rst_n was low", reset_taken);
        axi_release();
        verify_tables("after the reset sweep", -1);
        check_pass("finding4_reset_core");
        check_pass("finding13_tables_kept");
        run_limit_reset_core();
    endtask

    // AXI reset pulse from now, released at a phase, then the first access
    // The first access is offered in the first axi_clk cycle after the rise
    // and must be taken at the third edge.
    task automatic pulse_axi_reset(input int rise_phase, input logic [31:0] control,
                                   input string what);
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        longint      accepted;
        longint      rise;

        axi_rst_n = 1'b0;
        repeat (5) begin
            @(posedge axi_clk);
        end
        wait_phase(rise_phase);
        axi_rst_n = 1'b1;
        rise = axi_cycle;
        $display("RESET %s: axi_rst_n low from %.2f to %.2f ns", what, axi_fall_time, $realtime);
        if (aimed_active) begin
            while (!aimed_done) begin
                @(posedge axi_clk);
            end
            aimed_active = 1'b0;
            $display("  aimed %s %s", transfer_kind(aimed_read),
                     aimed_lost ? "lost" : response_name(aimed_response));
            if (!aimed_lost) begin
                fail($sformatf("%s: the transfer in progress was answered across the reset", what));
            end
        end
        @(posedge axi_clk);
        axi_read(CTRL, 0, data, response, lost, disturbed, accepted);
        if (lost) begin
            fail($sformatf("%s: first access after the reset was lost", what));
        end else begin
            $display("  first access taken at axi_clk edge %0d, %s", accepted - rise,
                     response_name(response));
            if (accepted - rise != 3) begin
                fail($sformatf("%s: first access taken at axi_clk edge %0d after axi_rst_n rose, expected the third",
                               what, accepted - rise));
            end
            if (response !== OKAY || data !== control) begin
                fail($sformatf("%s: CTRL read %08h with %s after the reset, expected %08h",
                               what, data, response_name(response), control));
            end
        end
        read_raw_check(WIDTH, {23'd0, shadow_width}, {what, ": WIDTH"});
        read_raw_check(HEIGHT, {24'd0, shadow_height}, {what, ": HEIGHT"});
        read_raw_check(FLAT_THRESHOLD, {21'd0, shadow_threshold}, {what, ": FLAT_THRESHOLD"});
        read_raw_check(ID, BLOCK_ID, {what, ": ID"});
        give_bus();
    endtask

    // AXI reset against a table access
    // A table read or a write of the word's own value is offered just after an
    // axi_clk edge, and axi_rst_n falls 0.3 ns after the core_clk edge offset
    // cycles later, so that the slave's reset meets the request at every point
    // of the core's table access. ID is read in the first axi_clk cycle after
    // the rise: an acknowledge left over from the cut access would answer it
    // with table data. The word is then read back.
    localparam int AXI_REACH = 12;

    task automatic axi_reset_against_table(input bit is_read, input int offset);
        logic [47:0] line;
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        longint      accepted;
        string       what;

        line = table_line[(7 * offset + int'(is_read)) % table_count];
        line[31:0] = table_image[int'(line[47:32])];
        what = $sformatf("AXI reset %0d cycles after a table %s", offset, transfer_kind(is_read));
        @(posedge axi_clk);
        fork
            begin
                if (is_read) begin
                    axi_read(line[47:32], 0, data, response, lost, disturbed, accepted);
                end else begin
                    axi_write(line[47:32], line[31:0], 4'hF, 0, response, lost, disturbed,
                              accepted);
                end
            end
            begin
                repeat (offset) begin
                    @(posedge core_clk);
                end
                #0.3;
                axi_rst_n = 1'b0;
                repeat (5) begin
                    @(posedge axi_clk);
                end
                wait_phase(PHASE_MID);
                axi_rst_n = 1'b1;
            end
        join
        if (is_read && !lost && (response !== OKAY || data !== line[31:0])) begin
            fail($sformatf("%s: read %08h with %s before the reset, expected %08h", what, data,
                           response_name(response), line[31:0]));
        end

        axi_read(ID, 0, data, response, lost, disturbed, accepted);
        if (lost || response !== OKAY || data !== BLOCK_ID) begin
            fail($sformatf("%s: ID read %08h with %s just after the reset", what, data,
                           response_name(response)));
        end
        read_raw_check(line[47:32], line[31:0], what);
    endtask

    // AXI reset at five phases while the engine runs every frame
    task automatic run_reset_axi();
        int          taken_before;
        logic [31:0] sticky;

        if (frame_count < 3) begin
            stop_run("the reset_axi case needs three frames");
        end
        progress_watch = 1'b1;
        power_on_reset();
        load_tables();
        enable_engine(32'd0);
        start_stream();

        // 1: a write just taken, 0.3 ns after an edge
        while (pixels_taken < 20) begin
            @(posedge core_clk);
        end
        take_bus();
        taken_before = accept_count;
        start_aimed_write(CTRL, CTRL_ENABLE, -1);
        wait_taken(taken_before);
        wait_phase(PHASE_AFTER_EDGE);
        pulse_axi_reset(PHASE_AFTER_ODD, CTRL_ENABLE, "AXI reset 1");

        // 2: a read taken, just taken_before the next edge
        while (beats_taken < 5) begin
            @(posedge core_clk);
        end
        take_bus();
        taken_before = accept_count;
        start_aimed_read(STATUS);
        wait_taken(taken_before);
        wait_phase(PHASE_BEFORE_EDGE);
        pulse_axi_reset(PHASE_BEFORE_EDGE, CTRL_ENABLE, "AXI reset 2");

        // 3: bus idle, after the core_clk edge between axi_clk edges
        while (pixels_taken < frame_start_beat[1] + 30) begin
            @(posedge core_clk);
        end
        take_bus();
        @(posedge axi_clk);
        wait_phase(PHASE_AFTER_ODD);
        pulse_axi_reset(PHASE_MID, CTRL_ENABLE, "AXI reset 3");

        // 4: a write offered and not yet taken, mid-cycle
        while (check_line < 1 || check_line == 1 && check_state != CHECK_FRAME) begin
            @(posedge core_clk);
        end
        take_bus();
        @(posedge axi_clk);
        start_aimed_write(FLAT_THRESHOLD, {21'd0, shadow_threshold}, -1);
        wait_phase(PHASE_MID);
        pulse_axi_reset(PHASE_AFTER_EDGE, CTRL_ENABLE, "AXI reset 4");

        // 5: a write response waiting for bready
        while (pixels_taken < frame_start_beat[2] + 10) begin
            @(posedge core_clk);
        end
        take_bus();
        start_aimed_write(HEIGHT, {24'd0, shadow_height}, 40);
        while (cfg_bvalid !== 1'b1) begin
            @(posedge axi_clk);
        end
        @(posedge axi_clk);
        wait_phase(PHASE_BEFORE_ODD);
        pulse_axi_reset(PHASE_BEFORE_ODD, CTRL_ENABLE, "AXI reset 5");

        // Every frame, then tables and registers unchanged
        wait_all_frames();
        disable_engine(32'd0);
        wait_engine_idle(4000, "after the AXI resets");
        verify_tables("after the AXI resets", -1);

        // 6: a table read just taken by the idle engine, 0.3 ns after an edge
        take_bus();
        taken_before = accept_count;
        start_aimed_read(table_line[0][47:32]);
        wait_taken(taken_before);
        wait_phase(PHASE_AFTER_EDGE);
        pulse_axi_reset(PHASE_MID, 32'd0, "AXI reset 6");
        read_register(table_line[0][47:32], table_line[0][31:0], OKAY,
                      "table word read across the AXI reset");

        // A table access cut at every phase, and a new access at once
        axi_acquire();
        for (int offset = 0; offset < AXI_REACH; offset++) begin
            axi_reset_against_table(1'b1, offset);
            axi_reset_against_table(1'b0, offset);
        end
        axi_release();

        read_sticky(sticky);
        if (sticky !== STATUS_FRAME_DONE) begin
            fail($sformatf("STATUS sticky bits %h after the AXI resets, expected FRAME_DONE alone",
                           sticky));
        end
        read_register(FRAME_COUNT, 32'(frame_count), OKAY, "FRAME_COUNT after the AXI resets");
        check_pass("finding4_reset_axi");
        check_pass("finding14_axi_reset");
        run_limit_reset_axi(frame_count);
    endtask

    // Detail limit
    // Each of these follows its run's own case with a folder of its own, whose
    // limits.hex gives DETAIL_LIMIT for each frame.

    // Next case of a run
    // The engine is disabled, and once it is idle the folder's tables are
    // loaded. The source and the checker start again at its first beat and
    // frame, and the run enables the engine when it is ready.
    task automatic next_case(input string name);
        disable_engine(32'd0);
        wait_engine_idle(4000, {"before the case ", name});
        limited_carry();
        case_name = name;
        case_dir = case_folder(name);
        frame_count = 0;
        rewrite_count = 0;
        disable_beat = -1;
        read_case();
        beat_next = 0;
        beat_stop = STREAM_LIMIT;
        tuser_next = 0;
        tuser_stop = GEOMETRY_LIMIT;
        source_done = 1'b0;
        resync_pending = 1'b0;
        check_line = 0;
        check_offset = 0;
        check_state = CHECK_IDLE;
        ignore_after_line = -1;
        shadow_valid = 1'b0;
        programmed_line = -1;
        table_image.delete();
        load_tables();
    endtask

    // Limits 0, 1, 64, 127 and 128 on samples that reach -128 and +127
    task automatic run_limit_values(input int frames_before);
        bit found [5];
        int wanted [5] = '{0, 1, 64, 127, 128};

        next_case("limit_values");
        foreach (wanted[index]) begin
            found[index] = 1'b0;
            for (int line = 0; line < geometry_count; line++) begin
                found[index] |= limit_line[line] == 8'(wanted[index]);
            end
            if (!found[index]) begin
                stop_run($sformatf("the limit_values case has no frame at limit %0d", wanted[index]));
            end
        end
        enable_engine(32'd0);
        start_stream();
        wait_all_frames();
        check_final_status(STATUS_FRAME_DONE, frames_before + frame_count);
        read_register(DETAIL_LIMIT, {24'd0, limit_line[geometry_count - 1]}, OKAY,
                      "DETAIL_LIMIT after the limit frames");
        check_pass("findingE2_limit_values");
    endtask

    // Limit written around a pix_tuser transfer
    // Frames WINDOW_FIRST onwards of limit_frames share one image and geometry,
    // with limits that alternate between two values, and each starts once the
    // frame before has left. The first is written as usual. For the next the
    // write's response arrives just before its tuser beat is offered, and the
    // write for the one after is issued just after that beat is taken. For each
    // frame of the sweep that follows, the tuser beat is offered one cycle later
    // after the write than for the frame before, from the write's own cycle on,
    // so that the transfer falls before the response at first and after it at
    // last. While it falls before, the frame may take the old limit or the new
    // one, and so match the lines of the frame before or its own.
    localparam int WINDOW_FIRST = 4;
    localparam int WINDOW_REST = 20;

    real limit_write_time [GEOMETRY_LIMIT];
    real limit_response_time [GEOMETRY_LIMIT];
    bit  limit_written = 1'b0;

    task automatic window_write(input int line);
        logic [1:0] response;
        bit         lost;
        bit         disturbed;
        longint     accepted;

        axi_acquire();
        leave_edge();
        limit_write_time[line] = $realtime;
        limit_written = 1'b1;
        axi_write(DETAIL_LIMIT, {24'd0, limit_line[line]}, 4'hF, 0, response, lost, disturbed,
                  accepted);
        limit_response_time[line] = core_edge_time;
        axi_release();
        if (lost || response !== OKAY) begin
            fail($sformatf("DETAIL_LIMIT write for frame %0d ended %s", line,
                           lost ? "lost" : response_name(response)));
        end
        shadow_limit = limit_line[line];
    endtask

    task automatic limit_before_tuser(input int line);
        if (line < WINDOW_FIRST) begin
            return;
        end
        wait_for_line(line - 1);
        repeat (WINDOW_REST) begin
            @(posedge core_clk);
        end
        if (line == WINDOW_FIRST) begin
            limit_writes_off = 1'b1;
        end else if (line == WINDOW_FIRST + 1) begin
            window_write(line);
        end else if (line > WINDOW_FIRST + 2) begin
            frame_alternate[line] = line - 1;
            limit_written = 1'b0;
            fork
                window_write(line);
            join_none
            wait (limit_written);
            repeat (line - WINDOW_FIRST - 3) begin
                @(posedge core_clk);
            end
        end
    endtask

    task automatic limit_after_tuser(input int line);
        if (line == WINDOW_FIRST + 1) begin
            window_write(line + 1);
        end
    endtask

    task automatic check_limit_windows();
        int    answered_first;
        int    issued_after;
        int    in_between;
        int    took_old;
        int    took_new;
        int    reference;
        real   issued;
        real   response;
        string window;

        answered_first = 0;
        issued_after = 0;
        in_between = 0;
        took_old = 0;
        took_new = 0;
        for (int line = WINDOW_FIRST + 1; line < frame_count; line++) begin
            reference = (line == WINDOW_FIRST + 2) ? line - 1 : line;
            issued = (limit_write_time[line] - tuser_edge_time[reference]) / period_ns;
            response = (limit_response_time[line] - tuser_edge_time[reference]) / period_ns;
            if (line == WINDOW_FIRST + 2 && issued > 0.0) begin
                window = "issued after the tuser transfer of the frame before";
                issued_after++;
            end else if (line != WINDOW_FIRST + 2 && response < 0.0) begin
                window = "answered before the tuser transfer";
                answered_first++;
                if (frame_outcome[line] == OUTCOME_ALTERNATE) begin
                    fail($sformatf("frame %0d took the old limit although the write was answered first",
                                   line));
                end
            end else if (line != WINDOW_FIRST + 2 && issued < 0.0) begin
                window = "issued before the tuser transfer and answered after it";
                in_between++;
                took_old += int'(frame_outcome[line] == OUTCOME_ALTERNATE);
                took_new += int'(frame_outcome[line] == OUTCOME_OWN);
            end else begin
                window = "not placed as planned";
                fail($sformatf("frame %0d: the DETAIL_LIMIT write was %s", line, window));
            end
            $display("LIMIT frame %0d at %0d: write issued at %.1f and answered at %.1f cycles, %s, %s",
                     line, limit_line[line], issued, response, window,
                     frame_outcome[line] == OUTCOME_ALTERNATE ? "took the old limit"
                     : frame_outcome[line] == OUTCOME_NEITHER ? "took neither" : "took the new limit");
        end
        $display("  %0d writes answered first, %0d issued after, %0d in between (%0d took the old limit, %0d the new)",
                 answered_first, issued_after, in_between, took_old, took_new);
        if (answered_first == 0 || issued_after == 0 || in_between == 0) begin
            fail("the limit writes did not reach every window around a start of frame");
        end
        check_pass("limit_frame_start_windows");
    endtask

    // Limit changed between back-to-back frames
    // Frames 0 to 3 are two pairs of a large frame and a small one, with another
    // limit for each frame of a pair. For the first pair det_tready falls half way
    // through frame 0 and stays low until frame 1 has been taken whole and has had
    // LIMIT_HOLD cycles more, so that the overlap-add starts frame 1 while the last
    // rows of frame 0 wait in its ring. The probe bench checks that it did. For
    // the second pair det_tready falls after the first beat of frame 2, the ring
    // fills inside that frame and the pixel port stops, and det_tready rises
    // LIMIT_STALL cycles after the last pixel was taken.
    localparam int LIMIT_HOLD = 4000;
    localparam int LIMIT_STALL = 2000;

    task automatic wait_output(input int line, input int beats);
        while (!(check_line > line || check_line == line && check_state == CHECK_FRAME
                 && check_offset >= beats)) begin
            @(posedge core_clk);
        end
    endtask

    task automatic wait_pixels_stopped(input int cycles);
        longint last_count;
        int     still;

        last_count = pixels_taken;
        still = 0;
        while (still < cycles) begin
            @(posedge core_clk);
            if (pixels_taken != last_count) begin
                last_count = pixels_taken;
                still = 0;
            end else begin
                still++;
            end
        end
    endtask

    task automatic run_limit_frames(input int frames_before);
        longint hold_start;

        next_case("limit_frames");
        if (frame_count < WINDOW_FIRST + 4 || limit_line[0] == limit_line[1]
                || limit_line[2] == limit_line[3]) begin
            stop_run("the limit_frames case needs two pairs with a limit change and the window frames");
        end
        progress_watch = 1'b1;
        enable_engine(32'd0);
        beat_stop = frame_start_beat[2];
        tuser_hooks = 1'b1;
        start_stream();

        // First pair, frame 1 started behind frame 0's waiting rows
        wait_output(0, frame_expect_lines[0] / 2);
        sink_hold = 1'b1;
        hold_start = core_cycle;
        while (beat_next < frame_start_beat[1] + frame_pixels[1]) begin
            @(posedge core_clk);
        end
        repeat (LIMIT_HOLD) begin
            @(posedge core_clk);
        end
        probe_context = "det_tready released after frame 1 of limit_frames";
        limit_probe_value = limit_line[1];
        limit_probe_count++;
        sink_hold = 1'b0;
        $display("LIMIT det_tready held low for %0d cycles across frames 0 and 1", core_cycle - hold_start);
        wait_lines(0, 1);

        // Second pair, the ring full inside frame 2
        beat_stop = frame_start_beat[WINDOW_FIRST];
        wait_output(2, 1);
        sink_hold = 1'b1;
        hold_start = core_cycle;
        wait_pixels_stopped(LIMIT_STALL);
        sink_hold = 1'b0;
        $display("LIMIT det_tready held low for %0d cycles across frames 2 and 3, %0d pixels of them taken",
                 core_cycle - hold_start, beat_next - frame_start_beat[2]);
        wait_lines(2, 3);
        check_pass("findingE1_limit_per_frame");

        // Writes around a start of frame
        beat_stop = STREAM_LIMIT;
        wait_all_frames();
        tuser_hooks = 1'b0;
        limit_writes_off = 1'b0;
        check_limit_windows();

        // ENABLE cleared, the limit kept
        check_final_status(STATUS_FRAME_DONE, frames_before + frame_count);
        disable_engine(32'd0);
        wait_engine_idle(4000, "after the limit frames");
        read_register(DETAIL_LIMIT, {24'd0, shadow_limit}, OKAY,
                      "DETAIL_LIMIT after ENABLE was cleared");
    endtask

    // Limit through a core reset
    // Frame 0 runs at a limit away from 128 and is cut by a core reset half way
    // through its pixels. DETAIL_LIMIT must read 128 after it, and frame 1, whose
    // limit is 128, starts without a write of it. Frames 2 and 3 are at the low
    // limit again. The registers of the next frame are written only at its tuser
    // beat here, so that DETAIL_LIMIT still holds frame 0's limit at the reset.
    task automatic run_limit_reset_core();
        next_case("limit_reset");
        if (frame_count < 4 || limit_line[0] == LIMIT_RESET || limit_line[1] != LIMIT_RESET) begin
            stop_run("the limit_reset case needs a low limit for frame 0 and 128 for frame 1");
        end
        progress_watch = 1'b1;
        early_program_off = 1'b1;
        tuser_stop = 1;
        enable_engine(32'd0);
        start_stream();
        while (beat_next < frame_start_beat[0] + frame_pixels[0] / 2) begin
            @(posedge core_clk);
        end
        take_bus();
        read_raw_check(DETAIL_LIMIT, {24'd0, limit_line[0]}, "DETAIL_LIMIT before the core reset");
        @(posedge axi_clk);
        wait_phase(PHASE_AFTER_EDGE);
        pulse_core_reset(PHASE_MID);
        repeat (4) begin
            @(posedge axi_clk);
        end
        read_raw_check(DETAIL_LIMIT, 32'(LIMIT_RESET), "DETAIL_LIMIT after the core reset");
        resume_after_core_reset(2);
        give_bus();
        wait_lines(1, 1);
        early_program_off = 1'b0;
        tuser_stop = GEOMETRY_LIMIT;
        wait_lines(2, frame_count - 1);
        while (!source_done) begin
            @(posedge core_clk);
        end
        repeat (300) begin
            @(posedge core_clk);
        end
        progress_watch = 1'b0;
        read_register(FRAME_COUNT, 32'(frame_count - 1), OKAY, "FRAME_COUNT after the limit frames");
        check_pass("limit_reset_core");
    endtask

    // Limit through an AXI reset
    // The AXI reset falls half way through frame 2, whose limit is away from 128.
    // DETAIL_LIMIT must keep it, and frame 3 runs at it without a new write.
    task automatic run_limit_reset_axi(input int frames_before);
        next_case("limit_reset");
        if (frame_count < 4 || limit_line[2] == LIMIT_RESET || limit_line[3] != limit_line[2]) begin
            stop_run("the limit_reset case needs frames 2 and 3 at one low limit");
        end
        progress_watch = 1'b1;
        enable_engine(32'd0);
        start_stream();
        while (beat_next < frame_start_beat[2] + frame_pixels[2] / 2) begin
            @(posedge core_clk);
        end
        take_bus();
        read_raw_check(DETAIL_LIMIT, {24'd0, limit_line[2]}, "DETAIL_LIMIT before the AXI reset");
        @(posedge axi_clk);
        wait_phase(PHASE_AFTER_EDGE);
        pulse_axi_reset(PHASE_MID, CTRL_ENABLE, "AXI reset at a low limit");
        read_register(DETAIL_LIMIT, {24'd0, limit_line[2]}, OKAY, "DETAIL_LIMIT after the AXI reset");
        wait_all_frames();
        check_final_status(STATUS_FRAME_DONE, frames_before + frame_count);
        check_pass("limit_reset_axi");
    endtask

    task automatic run_test();
        case (test_name)
            "workload":     run_workload();
            "idle":         run_idle();
            "quarter":      run_quarter();
            "pixelrate":    run_pixelrate();
            "sparse":       run_sparse();
            "frames":       run_frames();
            "backpressure": run_backpressure();
            "reset_core":   run_reset_core();
            "reset_axi":    run_reset_axi();
            "tables":       run_tables();
            "framing":      run_framing();
            "arith":        run_arith();
            default: begin
                if (then_name != "") begin
                    stop_run({"unknown test ", test_name});
                end
                then_name = test_name;
            end
        endcase
        if (then_name != "") begin
            run_limited(then_name);
        end
        finish_run();
    endtask
