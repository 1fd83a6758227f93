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

    task automatic check_final_status(input logic [31:0] sticky, input int frames);
        wait_engine_idle(4000, "end of run");
        read_register(STATUS, sticky, OKAY, "STATUS at the end");
        read_register(FRAME_COUNT, 32'(frames % 65536), OKAY, "FRAME_COUNT at the end");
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

    task automatic run_frames();
        run_stream_case();
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding5_geometry_change");
    endtask

    task automatic run_backpressure();
        source_mode = SOURCE_RANDOM;
        sink_mode = SINK_RANDOM;
        response_delay_max = 3;
        run_stream_case();
        check_final_status(STATUS_FRAME_DONE, frame_count);
    endtask

    task automatic run_arith();
        run_stream_case();
        check_final_status(STATUS_FRAME_DONE, frame_count);
        check_pass("finding2_rounding");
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
        repeat (IDLE_CYCLES) begin
            @(posedge core_clk);
        end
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

        // Unlisted and misaligned addresses
        check_refused(16'h001C);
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
        check_pass("finding4_reset_core");
        check_pass("finding13_tables_kept");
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

        read_sticky(sticky);
        if (sticky !== STATUS_FRAME_DONE) begin
            fail($sformatf("STATUS sticky bits %h after the AXI resets, expected FRAME_DONE alone",
                           sticky));
        end
        read_register(FRAME_COUNT, 32'(frame_count), OKAY, "FRAME_COUNT after the AXI resets");
        check_pass("finding4_reset_axi");
        check_pass("finding14_axi_reset");
    endtask

    task automatic run_test();
        case (test_name)
            "workload":     run_workload();
            "idle":         run_idle();
            "quarter":      run_quarter();
            "pixelrate":    run_pixelrate();
            "frames":       run_frames();
            "backpressure": run_backpressure();
            "reset_core":   run_reset_core();
            "reset_axi":    run_reset_axi();
            "tables":       run_tables();
            "framing":      run_framing();
            "arith":        run_arith();
            default:        stop_run({"unknown test ", test_name});
        endcase
        finish_run();
    endtask
