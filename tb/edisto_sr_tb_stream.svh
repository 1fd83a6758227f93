// Pixel source, detail sink and detail checker of the edisto_sr testbench

    localparam int SOURCE_ALWAYS = 0;
    localparam int SOURCE_RATE = 1;
    localparam int SOURCE_RANDOM = 2;
    localparam int PIXEL_TIMEOUT = 60000;

    int          source_mode = SOURCE_ALWAYS;
    int          source_interval = 69;
    int          source_wait_limit = -1;
    int          source_gap_percent = 30;
    int          source_gap_max = 12;
    int unsigned source_random = 32'h1F12_3BB5;

    int     beat_next = 0;
    int     beat_stop = STREAM_LIMIT;
    int     tuser_next = 0;
    int     tuser_stop = GEOMETRY_LIMIT;
    bit     resync_pending = 1'b0;
    bit     source_done = 1'b0;
    bit     early_program_off = 1'b0;
    bit     tuser_hooks = 1'b0;
    real    tuser_edge_time [GEOMETRY_LIMIT];
    longint pixels_taken = 0;
    int     pixel_wait_worst = 0;
    real    window_time = -1.0;
    int     first_frame_rows = 0;

    // Geometry registers as last written
    logic [8:0]  shadow_width = 9'd0;
    logic [7:0]  shadow_height = 8'd0;
    logic [10:0] shadow_threshold = 11'd0;
    bit          programming = 1'b0;
    bit          hold_programming = 1'b0;
    int          programmed_line = -1;
    int          programmed_epoch = -1;

    // DETAIL_LIMIT as last written
    // Unlike the geometry it starts from its reset value, also after a core
    // reset, so a case without limits.hex never writes it. A write that a core
    // reset touched leaves the value unknown, and the next line writes it again.
    // A run that writes the limit itself sets limit_writes_off.
    logic [7:0]  shadow_limit = LIMIT_RESET;
    bit          limit_unknown = 1'b0;
    bit          limit_writes_off = 1'b0;

    // Program the registers for one tuser beat
    // Only fields that differ from the last written value are written. A core
    // reset on the way leaves the line unprogrammed, and the gate repeats it.
    // A reset test holds programming off while it checks the reset values.
    task automatic program_geometry(input int line);
        logic [31:0] value;
        int          epoch;
        bit          done;

        value = geometry_line[line];
        programming = 1'b1;
        forever begin
            wait (!hold_programming);
            axi_acquire();
            if (!hold_programming) begin
                break;
            end
            axi_release();
        end
        epoch = core_reset_epoch;
        if (!shadow_valid) begin
            shadow_width = ~value[8:0];
            shadow_height = ~value[16:9];
            shadow_threshold = ~value[27:17];
        end
        if (epoch == core_reset_epoch && shadow_width != value[8:0]) begin
            write_setting(WIDTH, {23'd0, value[8:0]}, done);
            if (done) begin
                shadow_width = value[8:0];
            end
        end
        if (epoch == core_reset_epoch && shadow_height != value[16:9]) begin
            write_setting(HEIGHT, {24'd0, value[16:9]}, done);
            if (done) begin
                shadow_height = value[16:9];
            end
        end
        if (epoch == core_reset_epoch && shadow_threshold != value[27:17]) begin
            write_setting(FLAT_THRESHOLD, {21'd0, value[27:17]}, done);
            if (done) begin
                shadow_threshold = value[27:17];
            end
        end
        if (epoch == core_reset_epoch && !limit_writes_off
                && (limit_unknown || shadow_limit != limit_line[line])) begin
            write_setting(DETAIL_LIMIT, {24'd0, limit_line[line]}, done);
            if (done) begin
                shadow_limit = limit_line[line];
                limit_unknown = 1'b0;
            end else begin
                limit_unknown = 1'b1;
            end
        end
        if (epoch == core_reset_epoch && shadow_width == value[8:0]
                && shadow_height == value[16:9] && shadow_threshold == value[27:17]
                && (limit_writes_off || !limit_unknown && shadow_limit == limit_line[line])) begin
            shadow_valid = 1'b1;
            programmed_line = line;
            programmed_epoch = epoch;
        end
        axi_release();
        programming = 1'b0;
    endtask

    function automatic bit frame_ready();
        return engine_enabled && tuser_next < tuser_stop && programmed_line == tuser_next
            && programmed_epoch == core_reset_epoch && !programming;
    endfunction

    // Hold a tuser beat until the engine is enabled and its registers are written
    task automatic source_gate();
        forever begin
            wait (engine_enabled && tuser_next < tuser_stop && !programming);
            if (frame_ready()) begin
                break;
            end
            program_geometry(tuser_next);
        end
    endtask

    // Present one beat and wait for the handshake
    task automatic send_beat(input logic [11:0] beat, output int waited);
        leave_edge();
        pix_tdata = beat[7:0];
        pix_tuser = beat[8];
        pix_tlast = beat[9];
        pix_tvalid = 1'b1;
        waited = 0;
        forever begin
            @(posedge core_clk);
            if (pix_tready === 1'b1) begin
                break;
            end
            waited++;
            if (waited > PIXEL_TIMEOUT) begin
                stop_run($sformatf("pixel beat %0d not taken in %0d cycles", beat_next,
                                   PIXEL_TIMEOUT));
            end
        end
        pixels_taken++;
        leave_edge();
        pix_tvalid = 1'b0;
        progress_cycle = core_cycle;
    endtask

    task automatic run_source();
        logic [11:0] beat;
        longint      due;
        bit          scheduled;
        int          waited;

        due = 0;
        scheduled = 1'b0;
        while (beat_next < stream_count) begin
            if (beat_next >= beat_stop) begin
                wait (beat_next < beat_stop);
                scheduled = 1'b0;
            end
            beat = stream_line[beat_next];

            if (beat[8]) begin
                if (!frame_ready()) begin
                    scheduled = 1'b0;
                end
                source_gate();
                if (resync_pending) begin
                    resync_pending = 1'b0;
                    checker_resume(beat_next);
                end
            end

            // Pacing
            if (source_mode == SOURCE_RATE) begin
                if (!scheduled) begin
                    due = core_cycle + 1;
                    scheduled = 1'b1;
                end
                while (core_cycle < due) begin
                    @(posedge core_clk);
                end
                due += source_interval;
            end else if (source_mode == SOURCE_RANDOM) begin
                if (random_below(source_random, 100) < source_gap_percent) begin
                    repeat (1 + random_below(source_random, source_gap_max)) begin
                        @(posedge core_clk);
                    end
                end
            end

            if (beat[8] && tuser_hooks) begin
                limit_before_tuser(tuser_next);
            end
            send_beat(beat, waited);
            limited_pixel(beat_next);
            if (beat[8]) begin
                tuser_edge_time[tuser_next] = core_edge_time;
            end
            if (beat[8] && tuser_hooks) begin
                limit_after_tuser(tuser_next);
            end
            if (waited > pixel_wait_worst) begin
                pixel_wait_worst = waited;
            end
            if (source_wait_limit >= 0 && waited > source_wait_limit) begin
                fail($sformatf("pixel beat %0d waited %0d cycles for pix_tready (at most %0d)",
                               beat_next, waited, source_wait_limit));
            end
            if (tuser_next == 1 && beat[9]) begin
                first_frame_rows++;
                if (first_frame_rows == 2) begin
                    window_time = $realtime;
                end
            end
            beat_next++;

            // The next frame's registers may be written once this tuser is taken.
            if (beat[8]) begin
                tuser_next++;
                if (tuser_next < geometry_count && !programming && !early_program_off) begin
                    automatic int line = tuser_next;
                    fork
                        program_geometry(line);
                    join_none
                end
            end
        end
        source_done = 1'b1;
    endtask

    // Pixels outside any frame, after the stream
    task automatic send_loose_pixels(input int count);
        int waited;

        for (int index = 0; index < count; index++) begin
            send_beat(12'(8'(17 * index + 5)), waited);
        end
    endtask

    // Detail sink
    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;

    int          sink_mode = SINK_ALWAYS;
    int          sink_ready_percent = 55;
    bit          sink_hold = 1'b0;
    int          sink_stall = 0;
    int unsigned sink_random = 32'h6A09_E667;

    always @(posedge core_clk) begin
        if (output_checks_on && det_tvalid === 1'b1 && det_tready === 1'b1) begin
            take_beat();
        end
        if (sink_mode == SINK_RANDOM) begin
            if (sink_stall > 0) begin
                sink_stall--;
            end else if (random_below(sink_random, 1000) < 5) begin
                sink_stall = 20 + random_below(sink_random, 400);
            end
            det_tready <= !sink_hold && sink_stall == 0
                       && random_below(sink_random, 100) < sink_ready_percent;
        end else begin
            det_tready <= !sink_hold;
        end
    end

    // Detail checker
    localparam int CHECK_IDLE = 0;
    localparam int CHECK_FRAME = 1;
    localparam int CHECK_WAIT = 2;
    localparam int CHECK_IGNORE = 3;

    int     check_state = CHECK_IDLE;
    int     check_line = 0;
    int     check_offset = 0;
    int     ignore_after_line = -1;
    int     frames_checked = 0;
    int     frames_cut = 0;
    bit     line_done [FRAME_LIMIT];
    longint line_open_cycle [FRAME_LIMIT];
    longint beats_taken = 0;
    longint beats_checked = 0;
    longint beats_ignored = 0;
    int     mismatch_count = 0;

    // Frames with two allowed outcomes
    // A frame whose frame_alternate names an earlier frame of the same geometry
    // may match either its own lines or that frame's, but one of them exactly.
    // frame_outcome records which.
    localparam int OUTCOME_NONE = 0;
    localparam int OUTCOME_OWN = 1;
    localparam int OUTCOME_ALTERNATE = 2;
    localparam int OUTCOME_NEITHER = 3;

    int     frame_alternate [FRAME_LIMIT];
    int     frame_outcome [FRAME_LIMIT];
    bit     own_match = 1'b1;
    bit     alternate_match = 1'b1;

    function automatic void report_mismatch(input logic [17:0] got, input logic [17:0] expected);
        int width;
        int row;
        int beat;

        width = frame_width[check_line];
        row = check_offset / width;
        beat = check_offset % width;
        if (mismatch_count == 0) begin
            fail($sformatf("first detail mismatch in frame %0d, output row %0d, beat %0d (columns %0d and %0d): %s",
                           check_line, row, beat, 2 * beat, 2 * beat + 1,
                           $sformatf("got tlast %b tuser %b pixels %0d %0d, expected tlast %b tuser %b pixels %0d %0d",
                                     got[17], got[16], $signed(got[7:0]), $signed(got[15:8]),
                                     expected[17], expected[16], $signed(expected[7:0]),
                                     $signed(expected[15:8]))));
        end else if (mismatch_count < 6) begin
            $display("  mismatch in frame %0d, row %0d, beat %0d: got %05h, expected %05h",
                     check_line, row, beat, got, expected);
        end
        mismatch_count++;
    endfunction

    function automatic void take_beat();
        logic [17:0] got;
        logic [17:0] expected;

        got = {det_tlast, det_tuser, det_tdata};
        beats_taken++;
        progress_cycle = core_cycle;
        if ($isunknown(got)) begin
            fail($sformatf("detail beat with unknown bits %b", got));
        end

        if (check_state == CHECK_IGNORE) begin
            beats_ignored++;
            return;
        end
        if (check_state == CHECK_WAIT) begin
            fail($sformatf("detail beat %05h while no frame is due", got));
            return;
        end
        if (check_state == CHECK_IDLE) begin
            if (check_line >= frame_count) begin
                fail($sformatf("detail beat %05h after the last expected frame", got));
                return;
            end
            check_state = CHECK_FRAME;
            check_offset = 0;
            line_open_cycle[check_line] = core_cycle;
            own_match = 1'b1;
            alternate_match = 1'b1;
        end

        expected = expect_line[frame_expect_first[check_line] + check_offset][17:0];
        if (frame_alternate[check_line] >= 0) begin
            own_match &= got === expected;
            alternate_match &= got === expect_line[frame_expect_first[frame_alternate[check_line]]
                                                   + check_offset][17:0];
        end else if (got !== expected) begin
            report_mismatch(got, expected);
        end
        limited_beat(check_line, check_offset);
        beats_checked++;
        check_offset++;
        if (check_offset == frame_expect_lines[check_line]) begin
            if (frame_alternate[check_line] >= 0) begin
                frame_outcome[check_line] = own_match ? OUTCOME_OWN
                                          : alternate_match ? OUTCOME_ALTERNATE : OUTCOME_NEITHER;
                if (!own_match && !alternate_match) begin
                    mismatch_count++;
                    fail($sformatf("frame %0d matches neither its own lines nor those of frame %0d",
                                   check_line, frame_alternate[check_line]));
                end
            end
            line_done[check_line] = 1'b1;
            limited_frame_left(check_line);
            frames_checked++;
            check_state = (check_line == ignore_after_line) ? CHECK_IGNORE : CHECK_IDLE;
            check_line++;
        end
    endfunction

    // A core reset cuts whatever frame is leaving
    function automatic void checker_abort();
        if (check_state == CHECK_FRAME) begin
            frames_cut++;
        end
        check_state = CHECK_WAIT;
    endfunction

    function automatic void checker_resume(input int beat);
        for (int line = 0; line < frame_count; line++) begin
            if (frame_start_beat[line] == beat) begin
                check_line = line;
                check_state = CHECK_IDLE;
                return;
            end
        end
        fail($sformatf("no expected frame starts at stream beat %0d", beat));
    endfunction

    task automatic wait_for_line(input int line);
        while (!line_done[line]) begin
            @(posedge core_clk);
        end
    endtask
