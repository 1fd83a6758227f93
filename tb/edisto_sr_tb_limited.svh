// STATUS.LIMITED in the edisto_sr testbench: the bit that the model allows at each
// STATUS read, and the runs of release 1.4

    // Model lines of the case, one a frame of frames.hex
    int limited_samples [FRAME_LIMIT];
    int event_pixel [FRAME_LIMIT];
    int event_beat [FRAME_LIMIT];

    // Times of each clamped frame, -1 where not yet: the pixel from which the engine
    // can finish its first clamped sample, the beat of its first clamped sample in
    // raster order, and the end of its events (last beat, flush or reset)
    real clamp_open [FRAME_LIMIT];
    real clamp_seen [FRAME_LIMIT];
    real clamp_over [FRAME_LIMIT];

    // Last clear of the bit (issue and response) and the frames of earlier cases
    real clear_issued = 0.0;
    real clear_answered = 0.0;
    bit  carried_required = 1'b0;
    bit  carried_allowed = 1'b0;

    // CTRL as last written, for the interrupt rule
    logic [2:0] control_shadow = 3'b000;
    bit         control_known = 1'b1;

    int limited_reads = 0;
    int irq_checks = 0;

    // Model lines
    // The pass of the overlap-add that finishes the first clamped sample gives the
    // pixel from which it can happen: pass y needs the windows of patch row y, which
    // complete in input row y + 1, and the last two passes need the last pixel.
    task automatic read_limited();
        string name;
        int    width;
        int    height;
        int    row;
        int    pass;

        name = {eco_cases, "limited/", case_name, ".hex"};
        if (frame_count == 0) begin
            return;
        end
        if (!file_exists(name)) begin
            stop_run({"no LIMITED lines for the case in ", name});
        end
        for (int index = 0; index < 5 * FRAME_LIMIT + 5; index++) begin
            limited_word[index] = '1;
        end
        $readmemh(name, limited_word);
        if (limited_word[5 * frame_count] !== '1) begin
            stop_run({name, " has more lines than frames.hex"});
        end
        for (int line = 0; line < frame_count; line++) begin
            if (limited_word[5 * line] === '1) begin
                stop_run({name, " has fewer lines than frames.hex"});
            end
            limited_samples[line] = limited_word[5 * line];
            event_pixel[line] = -1;
            event_beat[line] = -1;
            clamp_open[line] = -1.0;
            clamp_seen[line] = -1.0;
            clamp_over[line] = -1.0;
            if (limited_samples[line] != 0) begin
                width = frame_width[line];
                height = frame_pixels[line] / width;
                row = limited_word[5 * line + 1];
                pass = (row == 0) ? 0 : (row == 2 * height - 1) ? height : (row + 1) / 2;
                event_pixel[line] = ((pass + 1) * width < height * width - 1)
                                  ? (pass + 1) * width : height * width - 1;
                event_beat[line] = limited_word[5 * line + 3] * width + limited_word[5 * line + 4] / 2;
            end
        end
    endtask

    // Frame events
    function automatic void limited_pixel(input int beat);
        for (int line = 0; line < frame_count; line++) begin
            if (limited_samples[line] != 0) begin
                if (beat == frame_start_beat[line]) begin
                    clamp_open[line] = -1.0;
                    clamp_seen[line] = -1.0;
                    clamp_over[line] = -1.0;
                end
                if (beat == frame_start_beat[line] + event_pixel[line]) begin
                    clamp_open[line] = $realtime;
                end
            end
        end
    endfunction

    function automatic void limited_beat(input int line, input int offset);
        if (limited_samples[line] != 0 && offset == event_beat[line] && clamp_seen[line] < 0.0) begin
            clamp_seen[line] = $realtime;
        end
    endfunction

    function automatic void limited_frame_left(input int line);
        if (limited_samples[line] != 0 && clamp_over[line] < 0.0) begin
            clamp_over[line] = $realtime;
        end
    endfunction

    // A flush or a reset ends the events of every frame in flight.
    function automatic void limited_stop();
        for (int line = 0; line < frame_count; line++) begin
            if (clamp_open[line] >= 0.0 && clamp_over[line] < 0.0) begin
                clamp_over[line] = $realtime;
            end
        end
    endfunction

    // The register is held at 0 from the fall until the core leaves reset, at
    // the third core_clk edge after the rise.
    function automatic void limited_core_reset();
        limited_stop();
        clear_issued = $realtime;
        clear_answered = 1.0e30;
        carried_required = 1'b0;
        carried_allowed = 1'b0;
        control_shadow = 3'b000;
        control_known = 1'b1;
    endfunction

    function automatic void limited_core_release();
        clear_answered = $realtime + 4.0 * period_ns;
    endfunction

    // Bounds at a read
    // The bit must be set if a frame whose every event follows the last clear has
    // sent the beat of a clamped sample before the read was issued. It may be set
    // only if a frame had reached its first possible event before the response and
    // had not ended its events before the last clear was issued.
    function automatic void limited_bounds(input real issued, input real answered,
                                           output bit required, output bit allowed);
        required = carried_required;
        allowed = carried_allowed;
        for (int line = 0; line < frame_count; line++) begin
            if (clamp_open[line] >= 0.0 && clamp_open[line] < answered
                    && (clamp_over[line] < 0.0 || clamp_over[line] > clear_issued)) begin
                allowed = 1'b1;
            end
            if (clamp_open[line] > clear_answered && clamp_seen[line] >= 0.0 && clamp_seen[line] < issued) begin
                required = 1'b1;
            end
        end
    endfunction

    function automatic void limited_carry();
        limited_bounds($realtime, $realtime, carried_required, carried_allowed);
    endfunction

    // Writes
    // A clear or a CTRL write that a reset touched leaves its effect unknown.
    function automatic void limited_note_write(input transfer_note note);
        if (note.address == STATUS && note.strobe[0] && note.data[4]) begin
            clear_answered = note.answered;
            carried_required = 1'b0;
            if (!note.uncertain) begin
                clear_issued = note.issued;
                carried_allowed = 1'b0;
            end
        end
        if (note.address == CTRL && note.strobe[0]) begin
            control_known = !note.uncertain;
            control_shadow = note.data[2:0];
            if (!note.uncertain && !note.data[0]) begin
                limited_stop();
            end
        end
    endfunction

    // Every STATUS read
    // Besides LIMITED, cfg_irq is held to the rule of release 1.3 on the bits read.
    // The sticky bits only rise between the issue and the response, so cfg_irq may
    // be high at the issue only if the bits read raise it, and must be high at the
    // response if they do.
    function automatic void limited_note_read(input transfer_note note);
        logic [31:0] data;
        bit          required;
        bit          allowed;
        bit          raises;

        data = note.data;
        limited_bounds(note.issued, note.answered, required, allowed);
        limited_reads++;
        if (required && data[4] !== 1'b1) begin
            fail($sformatf("STATUS read %08h without LIMITED after a clamped sample left the detail port (%s)",
                           data, probe_context));
        end
        if (!allowed && data[4] !== 1'b0) begin
            fail($sformatf("STATUS read %08h with LIMITED, which no clamped sample of the model can have set (%s)",
                           data, probe_context));
        end
        if (control_known) begin
            irq_checks++;
            raises = (data[1] && control_shadow[1]) || ((data[2] || data[3]) && control_shadow[2]);
            if (note.irq_issued === 1'b1 && !raises) begin
                fail($sformatf("cfg_irq high before a read of STATUS %08h with CTRL %03b", data,
                               control_shadow));
            end
            if (raises && note.irq_answered !== 1'b1) begin
                fail($sformatf("cfg_irq %b at the response of a read of STATUS %08h with CTRL %03b",
                               note.irq_answered, data, control_shadow));
            end
        end
    endfunction

    transfer_note noted;

    always @(transfer_noted) begin
        while (transfer_notes.size() > 0) begin
            noted = transfer_notes.pop_front();
            if (noted.is_read) begin
                limited_note_read(noted);
            end else begin
                limited_note_write(noted);
            end
        end
    end

    // Transfers of the runs
    // Every task of the bench is copied into each of its callers, so the runs of
    // release 1.4 pass their transfers to one process, which holds the only copy
    // of the AXI tasks that they use. A caller that holds the bus itself calls
    // the AXI tasks directly.
    typedef struct {
        bit          is_write;
        logic [15:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
    } access_request;

    access_request access_asked;
    logic [31:0]   access_data;
    logic [1:0]    access_response;
    bit            access_lost;
    int            access_count = 0;
    event          access_go;

    always @(access_go) begin
        automatic bit     lost;
        automatic bit     disturbed;
        automatic longint accepted;

        if (access_asked.is_write) begin
            axi_write(access_asked.address, access_asked.data, access_asked.strobe, -1,
                      access_response, lost, disturbed, accepted);
        end else begin
            axi_read(access_asked.address, -1, access_data, access_response, lost, disturbed,
                     accepted);
        end
        access_lost = lost || disturbed;
        access_count++;
    end

    task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data,
                          output logic [1:0] response);
        int ticket;

        axi_acquire();
        access_asked = '{is_write, address, data, strobe};
        ticket = access_count + 1;
        ->access_go;
        wait (access_count == ticket);
        axi_release();
        if (access_lost) begin
            fail($sformatf("%s of %04h was lost or cut by a reset", is_write ? "write" : "read", address));
        end
        read_data = access_data;
        response = access_response;
    endtask

    task automatic check_access(input bit is_write, input logic [15:0] address,
                                input logic [31:0] data, input logic [3:0] strobe,
                                input logic [31:0] expected, input logic [1:0] expected_response,
                                input string what);
        logic [31:0] read_data;
        logic [1:0]  response;

        access(is_write, address, data, strobe, read_data, response);
        if (response !== expected_response || !is_write && read_data !== expected) begin
            fail($sformatf("%s: %s of %04h ended with %s and %08h, expected %s and %08h", what,
                           is_write ? "write" : "read", address, response_name(response),
                           read_data, response_name(expected_response), expected));
        end
    endtask

    task automatic write_bits(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
        check_access(1'b1, address, data, strobe, 32'd0, OKAY, "write");
    endtask

    task automatic read_status(output logic [31:0] data);
        logic [1:0] response;

        access(1'b0, STATUS, 32'd0, 4'h0, data, response);
        if (response !== OKAY) begin
            fail($sformatf("STATUS read ended with %s", response_name(response)));
        end
    endtask

    task automatic set_control(input logic [31:0] control);
        write_bits(CTRL, control, 4'hF);
        engine_enabled = control[0];
    endtask

    task automatic engine_rest(input string what);
        logic [31:0] data;
        longint      start;

        start = core_cycle;
        forever begin
            read_status(data);
            if (data[0] === 1'b0) begin
                break;
            end
            if (core_cycle - start > 4000) begin
                fail($sformatf("%s: STATUS.BUSY still 1 after 4000 cycles", what));
                break;
            end
        end
    endtask

    task automatic expect_sticky(input logic [31:0] expected, input string what);
        logic [31:0] data;

        read_status(data);
        if ((data & STATUS_STICKY) !== expected) begin
            fail($sformatf("%s: STATUS sticky bits %02h, expected %02h", what, data & STATUS_STICKY,
                           expected));
        end
    endtask

    // The bit at the end, where it is known
    task automatic expect_final(input logic [31:0] sticky);
        logic [31:0] data;
        logic [31:0] mask;
        bit          required;
        bit          allowed;

        engine_rest("end of the case");
        read_status(data);
        limited_bounds($realtime, $realtime, required, allowed);
        sticky |= required ? STATUS_LIMITED : 32'd0;
        mask = (allowed && !required) ? ~STATUS_LIMITED : STATUS_STICKY;
        if ((data & mask) !== (sticky & mask)) begin
            fail($sformatf("STATUS at the end of %s read %08h, expected %08h", case_name, data, sticky));
        end
    endtask

    // The stream, started from one process
    event source_go;

    always @(source_go) begin
        run_source();
    end

    task automatic begin_stream(input int stop);
        beat_stop = stop;
        ->source_go;
    endtask

    task automatic finish_stream();
        beat_stop = STREAM_LIMIT;
        while (!source_done) begin
            @(posedge core_clk);
        end
        engine_rest({"end of ", case_name});
    endtask

    // Pixels of one frame from its tuser, as fast as the port takes them
    task automatic send_frame_now(input int line, input int count);
        int waited;

        for (int index = 0; index < count; index++) begin
            send_beat(stream_line[frame_start_beat[line] + index], waited);
            limited_pixel(frame_start_beat[line] + index);
        end
    endtask

    task automatic restart_check(input int line);
        check_line = line;
        check_offset = 0;
        check_state = CHECK_IDLE;
        line_done[line] = 1'b0;
    endtask

    // Runs
    localparam logic [31:0] LIMITED_CONTROL = CTRL_IRQ_DONE | CTRL_IRQ_ERROR;

    function automatic string limited_case(input string name);
        case (name)
            "limited_off":      return "limited_off";
            "limited_zero":     return "limited_zero";
            "limited_within":   return "limited_within";
            "limited_rows":     return "limited_rows";
            "limited_pressure": return "limited_rows";
            default:            return "limited_one";
        endcase
    endfunction

    task automatic limited_begin(input string name);
        if (!output_checks_on) begin
            power_on_reset();
        end
        progress_watch = 1'b1;
        source_mode = SOURCE_ALWAYS;
        source_wait_limit = -1;
        sink_mode = SINK_ALWAYS;
        sink_hold = 1'b0;
        tuser_hooks = 1'b0;
        early_program_off = 1'b0;
        limit_writes_off = 1'b0;
        next_case(name);
        write_bits(STATUS, STATUS_STICKY, 4'hF);
        set_control(CTRL_ENABLE | LIMITED_CONTROL);
        probe_context = name;
        $display("LIMITED case %s", name);
    endtask

    // The case must clamp in the frames that the run is made for.
    task automatic require_clamps(input string pattern);
        if (pattern.len() != frame_count) begin
            stop_run($sformatf("%s has %0d frames, the run expects %0d", case_name, frame_count,
                               pattern.len()));
        end
        for (int line = 0; line < frame_count; line++) begin
            if ((limited_samples[line] != 0) != (pattern[line] == "1")) begin
                stop_run($sformatf("%s frame %0d clamps %0d samples, against the run's plan %s",
                                   case_name, line, limited_samples[line], pattern));
            end
        end
    endtask

    // Frames one at a time
    // STATUS is cleared before each frame and read once the engine is idle, so the
    // bit belongs to that frame alone.
    task automatic limited_frames_alone();
        begin_stream(frame_start_beat[0] + frame_pixels[0]);
        for (int line = 0; line < frame_count; line++) begin
            wait_for_line(line);
            engine_rest($sformatf("%s frame %0d", case_name, line));
            expect_sticky(STATUS_FRAME_DONE | (limited_samples[line] != 0 ? STATUS_LIMITED : 32'd0),
                          $sformatf("%s frame %0d at L = %0d", case_name, line, limit_line[line]));
            $display("LIMITED %s frame %0d at L = %0d: %0d samples clamped", case_name, line,
                     limit_line[line], limited_samples[line]);
            write_bits(STATUS, STATUS_STICKY, 4'hF);
            beat_stop = (line + 1 < frame_count)
                      ? frame_start_beat[line + 1] + frame_pixels[line + 1] : STREAM_LIMIT;
        end
        finish_stream();
    endtask

    // One clamped sample at the pixel rate
    // STATUS is read through the frame with a gap of two axi_clk cycles, in which
    // the source programs the next frame. A read answered before the pixel from
    // which the clamp can happen must find the bit clear, and one issued after the
    // clamped beat left must find it set.
    task automatic run_limited_rate();
        logic [31:0] data;
        int          reads_before;
        int          reads_after;
        real         first_set;

        require_clamps("10");
        if (limited_samples[0] != 1) begin
            stop_run("limited_one must clamp exactly one sample in frame 0");
        end
        source_mode = SOURCE_RATE;
        source_wait_limit = 1;
        begin_stream(frame_start_beat[0] + frame_pixels[0]);
        reads_before = 0;
        reads_after = 0;
        first_set = -1.0;
        for (int line = 0; line < 2; line++) begin
            while (!line_done[line]) begin
                read_status(data);
                reads_before += int'(line == 0 && clamp_open[0] < 0.0);
                reads_after += int'(line == 0 && clamp_seen[0] >= 0.0 && data[4] === 1'b1);
                if (line == 0 && data[4] === 1'b1 && first_set < 0.0) begin
                    first_set = $realtime;
                end
                repeat (2) begin
                    @(posedge axi_clk);
                end
            end
            if (line == 0) begin
                $display("LIMITED one clamped sample: %0d reads before pixel %0d, first set at %.1f ns, the clamp's pixel at %.1f ns and its beat at %.1f ns",
                         reads_before, event_pixel[0], first_set, clamp_open[0], clamp_seen[0]);
                if (reads_before == 0 || reads_after == 0) begin
                    fail("the reads through frame 0 did not reach both sides of the clamp");
                end
                engine_rest("after frame 0");
                expect_sticky(STATUS_FRAME_DONE | STATUS_LIMITED, "after frame 0");
                wait_irq(1'b1, 4, "FRAME_DONE with LIMITED");

                // Each sticky bit clears alone.
                write_bits(STATUS, STATUS_LIMITED, 4'hF);
                expect_sticky(STATUS_FRAME_DONE, "LIMITED cleared alone");
                wait_irq(1'b1, 4, "FRAME_DONE kept");
                write_bits(STATUS, STATUS_FRAME_DONE, 4'hF);
                wait_irq(1'b0, 4, "FRAME_DONE cleared");
                beat_stop = STREAM_LIMIT;
            end
        end
        finish_stream();
        expect_sticky(STATUS_FRAME_DONE, "after frame 1, which clamps nothing");
    endtask

    // W1C of LIMITED
    // A clear needs cfg_wstrb[0] and bit 4, and leaves the other bits.
    task automatic run_limited_strobes();
        logic [31:0] data [4] = '{STATUS_LIMITED, STATUS_LIMITED, ~STATUS_LIMITED, STATUS_LIMITED};
        logic [3:0]  strobe [4] = '{4'b1110, 4'b0000, 4'hF, 4'b0001};
        logic [31:0] left [4] = '{STATUS_FRAME_DONE | STATUS_LIMITED, STATUS_FRAME_DONE | STATUS_LIMITED,
                                  STATUS_LIMITED, 32'd0};

        foreach (data[index]) begin
            write_bits(STATUS, data[index], strobe[index]);
            expect_sticky(left[index], $sformatf("STATUS after a write of %08h with strobes %b",
                                                 data[index], strobe[index]));
            if (index == 2) begin
                wait_irq(1'b0, 4, "LIMITED alone");
            end
        end
    endtask

    // Event and clear in one cycle
    // The bench finds the first offset from frame 0's tuser at which a STATUS read
    // sees the frame's single clamp, each trial a fresh frame from an idle engine
    // with the same timing. A clear issued one offset earlier meets the clamp in its
    // own cycle or the cycle before, and must leave the bit set. One issued at that
    // offset follows the clamp and must clear it. The clamp keeps to the phase of
    // the overlap-add's SRAM slots, which count from the core reset, so a sweep is
    // made after a core reset released on each phase of axi_clk, and one of the two
    // puts the clear in the clamp's own cycle.
    localparam int TRIAL_QUIET = 60;

    int same_cycle_sweeps = 0;

    task automatic clear_trial(input int offset, input bit is_clear, output logic limited,
                               output longint length);
        logic [31:0] data;
        logic [1:0]  response;
        longint      start;

        write_bits(STATUS, STATUS_STICKY, 4'hF);
        engine_rest("before a trial");
        repeat (TRIAL_QUIET) begin
            @(posedge core_clk);
        end
        while (core_cycle % 2 != 0) begin
            @(posedge core_clk);
        end
        restart_check(0);
        start = core_cycle + 1;
        fork
            send_frame_now(0, frame_pixels[0]);
            begin
                while (core_cycle < start + offset) begin
                    @(posedge core_clk);
                end
                access(is_clear, STATUS, STATUS_LIMITED, 4'h1, data, response);
            end
        join
        wait_for_line(0);
        length = core_cycle - start;
        if (is_clear) begin
            read_status(data);
        end
        limited = data[4];
    endtask

    task automatic same_cycle_sweep(input int rise_phase);
        logic   limited;
        longint length;
        int     low;
        int     high;
        int     middle;
        int     offset [3];

        take_bus();
        @(posedge axi_clk);
        wait_phase(PHASE_AFTER_EDGE);
        pulse_core_reset(rise_phase);
        repeat (4) begin
            @(posedge axi_clk);
        end
        give_bus();
        set_control(CTRL_ENABLE | LIMITED_CONTROL);
        program_geometry(0);

        // Reads at both ends, then halving the offsets between
        low = 0;
        high = 0;
        for (int step = 0; step < 2 || high - low > 1; step++) begin
            middle = (step == 0) ? 0 : (step == 1) ? int'(length) : (low + high) / 2;
            clear_trial(middle, 1'b0, limited, length);
            if (step == 1) begin
                high = middle;
            end else if (limited === 1'b1) begin
                high = middle;
            end else begin
                low = middle;
            end
            if (step < 2 && limited !== (step == 1)) begin
                fail($sformatf("LIMITED %b at offset %0d of frame 0", limited, middle));
            end
        end

        // Clears at the offset before the first that sees the clamp, and at it
        offset = '{high - 1, high, -1};
        for (int index = 0; index < 2; index++) begin
            clear_trial(offset[index], 1'b1, limited, length);
            if (limited !== (index == 0)) begin
                fail($sformatf("a clear at offset %0d left LIMITED %b (reset phase %0d)", offset[index],
                               limited, rise_phase));
            end
        end
        $display("LIMITED reset phase %0d: a read sees the clamp from offset %0d; a clear at %0d keeps the bit, one at %0d clears it",
                 rise_phase, high, high - 1, high);
    endtask

    task automatic run_limited_clear();
        int phases [2] = '{PHASE_AFTER_EDGE, PHASE_AFTER_ODD};

        require_clamps("10");
        begin_stream(frame_start_beat[0] + frame_pixels[0]);
        wait_for_line(0);
        engine_rest("after frame 0");
        expect_sticky(STATUS_FRAME_DONE | STATUS_LIMITED, "after frame 0");
        run_limited_strobes();

        probe_context = "event and clear in one cycle";
        foreach (phases[index]) begin
            same_cycle_sweep(phases[index]);
        end
        same_cycle_sweeps++;
        probe_context = "limited_one";
        restart_check(1);
        write_bits(STATUS, STATUS_STICKY, 4'hF);
        finish_stream();
        expect_sticky(STATUS_FRAME_DONE, "after frame 1");
    endtask

    // Back-pressure on the detail port
    // Rows wait in the overlap-add's ring while det_tready is low, and the bit is set
    // when a sample is clamped, not when its beat leaves. Frame 0 is held in the
    // ring whole, frames 1 and 2 meet random gaps and ready, and frame 4, which
    // clamps only in its first pass, runs while frame 3, which clamps nothing,
    // waits for the port.
    localparam int RING_WAIT = 3000;

    task automatic run_limited_pressure();
        logic [31:0] data;
        longint      taken;
        int          stops [3];
        int          waits [3] = '{0, 2, 3};

        require_clamps("11101");
        stops = '{frame_start_beat[0] + frame_pixels[0], frame_start_beat[3], STREAM_LIMIT};
        foreach (stops[stage]) begin
            if (stage > 0) begin
                engine_rest("between the stages");
                write_bits(STATUS, STATUS_STICKY, 4'hF);
            end
            source_mode = (stage == 1) ? SOURCE_RANDOM : SOURCE_ALWAYS;
            sink_mode = (stage == 1) ? SINK_RANDOM : SINK_ALWAYS;
            sink_hold = stage != 1;
            taken = beats_taken;
            begin_stream(stops[stage]);
            if (stage == 1) begin
                while (!line_done[2]) begin
                    read_status(data);
                    repeat (37) begin
                        @(posedge core_clk);
                    end
                end
                continue;
            end
            while (beat_next < stops[stage] && !(stage == 2 && source_done)) begin
                @(posedge core_clk);
            end
            repeat (RING_WAIT) begin
                @(posedge core_clk);
            end
            read_status(data);
            if (data[4] !== 1'b1 || data[1] !== 1'b0 || beats_taken != taken) begin
                fail($sformatf("frames held in the ring before frame %0d: STATUS %08h with %0d beats taken, expected LIMITED without FRAME_DONE",
                               waits[stage], data, beats_taken - taken));
            end
            sink_hold = 1'b0;
            wait_for_line(waits[stage]);
        end
        read_status(data);
        $display("LIMITED after frame 3 left, before frame 4: STATUS %08h", data);
        if (data[4] !== 1'b1) begin
            fail("LIMITED of frame 4's first pass lost at FRAME_DONE of frame 3");
        end
        wait_for_line(4);
        finish_stream();
        expect_final(STATUS_FRAME_DONE | STATUS_LIMITED);
    endtask

    // ENABLE cleared mid-frame
    // Frame 0 is cut before the pixel from which its clamp can happen, after it,
    // and once its clamped beat has left. The bit must be clear after the first,
    // may be either after the second and must be set after the third.
    task automatic run_limited_abort();
        int          cuts [3];
        logic [31:0] data;
        bit          required;
        bit          allowed;

        require_clamps("10");
        cuts = '{event_pixel[0] - 12, event_pixel[0] + 12, frame_pixels[0]};
        program_geometry(0);
        for (int index = 0; index < 5; index++) begin
            write_bits(STATUS, STATUS_STICKY, 4'hF);
            restart_check(index < 3 ? 0 : index - 3);
            if (index == 4) begin
                program_geometry(1);
            end
            send_frame_now(index < 3 ? 0 : index - 3, index < 3 ? cuts[index] : frame_pixels[index - 3]);
            if (index >= 3) begin
                wait_for_line(index - 3);
                continue;
            end
            if (index == 2) begin
                while (clamp_seen[0] < 0.0) begin
                    @(posedge core_clk);
                end
            end else begin
                repeat (400) begin
                    @(posedge core_clk);
                end
            end
            set_control(LIMITED_CONTROL);
            check_state = CHECK_IGNORE;
            engine_rest("after the cut");
            read_status(data);
            limited_bounds($realtime, $realtime, required, allowed);
            $display("LIMITED frame 0 cut after %0d of %0d pixels: LIMITED %b (%s)", cuts[index],
                     frame_pixels[0], data[4],
                     required ? "must be set" : allowed ? "either" : "must be clear");
            if (index == 0 && allowed || index == 2 && !required) begin
                fail($sformatf("cut %0d did not fall where the run places it", index));
            end
            set_control(CTRL_ENABLE | LIMITED_CONTROL);
        end
        engine_rest("after frames 0 and 1");
        expect_sticky(STATUS_FRAME_DONE, "after frame 1, which clamps nothing");
        source_done = 1'b1;
    endtask

    // Table halves at offset 0x004 and refused reads
    // Their address bits 4 to 2 are STATUS's, and the response must be the table
    // half or 0, never the register. Each half is read as loaded, as all zeros and
    // as all ones, and then restored.
    task automatic run_limited_tables();
        logic [15:0] halves [3] = '{16'h1004, 16'h2004, 16'h8004};
        logic [15:0] refused [4] = '{16'h0024, 16'h0005, 16'h1204, 16'h2804};
        logic [31:0] patterns [3];
        logic [31:0] data;

        require_clamps("10");
        begin_stream(frame_start_beat[0] + frame_pixels[0]);
        wait_for_line(0);
        set_control(LIMITED_CONTROL);
        for (int pass = 0; pass < 2; pass++) begin
            engine_rest("around the table reads");
            read_status(data);
            if (data[4] !== 1'b1) begin
                fail("LIMITED not set around the table reads");
            end
            foreach (halves[index]) begin
                if (pass == 1) begin
                    check_access(1'b0, halves[index], 32'd0, 4'h0, 32'd0, SLVERR, "table half while enabled");
                    continue;
                end
                if (!table_image.exists(int'(halves[index]))) begin
                    stop_run($sformatf("table half %04h is not loaded by the case", halves[index]));
                end
                patterns = '{table_image[int'(halves[index])], 32'h0000_0000, 32'hFFFF_FFFF};
                foreach (patterns[pattern]) begin
                    write_bits(halves[index], patterns[pattern], 4'hF);
                    check_access(1'b0, halves[index], 32'd0, 4'h0, patterns[pattern], OKAY, "table half");
                end
                write_bits(halves[index], patterns[0], 4'hF);
            end
            foreach (refused[index]) begin
                check_access(1'b0, refused[index], 32'd0, 4'h0, 32'd0, SLVERR, "refused read");
            end
            set_control(CTRL_ENABLE | LIMITED_CONTROL);
        end
        finish_stream();
        expect_final(STATUS_FRAME_DONE | STATUS_LIMITED);
    endtask

    // Resets alone in mid-traffic
    // Frame 0 runs until its clamped beat has left and every pixel is taken, and
    // the reset then falls. STATUS is the first access, offered in the first axi_clk
    // cycle after the rise. After a core reset it must read 0, and the frame after
    // is sent once the engine is enabled again. After an AXI reset it is taken at
    // the third edge and keeps LIMITED, and the frames run on.
    task automatic run_limited_reset(input bit core);
        logic [31:0] data;
        logic [1:0]  response;
        bit          lost;
        bit          disturbed;
        longint      accepted;
        longint      offered;

        require_clamps("10");
        tuser_stop = core ? 1 : GEOMETRY_LIMIT;
        begin_stream(STREAM_LIMIT);
        while (clamp_seen[0] < 0.0 || beat_next < frame_start_beat[0] + frame_pixels[0]) begin
            @(posedge core_clk);
        end
        read_status(data);
        if (data[4] !== 1'b1 || line_done[0]) begin
            fail("the reset does not fall in frame 0 with LIMITED set");
        end
        take_bus();
        @(posedge axi_clk);
        wait_phase(PHASE_AFTER_EDGE);
        if (core) begin
            pulse_core_reset(PHASE_MID);
        end else begin
            axi_rst_n = 1'b0;
            repeat (5) begin
                @(posedge axi_clk);
            end
            wait_phase(PHASE_MID);
            axi_rst_n = 1'b1;
        end
        offered = axi_cycle;
        @(posedge axi_clk);
        axi_read(STATUS, 0, data, response, lost, disturbed, accepted);
        $display("LIMITED first access after the %s reset taken at axi_clk edge %0d, STATUS %08h",
                 core ? "core" : "AXI", accepted - offered, data);
        if (lost || response !== OKAY || (core ? data !== 32'd0 || accepted - offered > 4
                                               : data[4] !== 1'b1 || accepted - offered != 3)) begin
            fail($sformatf("first STATUS read after the reset: %08h with %s at edge %0d", data,
                           lost ? "loss" : response_name(response), accepted - offered));
        end
        if (core) begin
            resume_after_core_reset(2);
        end
        give_bus();
        wait_lines(1, 1);
        finish_stream();
        expect_final(STATUS_FRAME_DONE | (core ? 32'd0 : STATUS_LIMITED));
        if (core) begin
            check_access(1'b0, FRAME_COUNT, 32'd0, 4'h0, 32'd1, OKAY, "FRAME_COUNT after the core reset");
        end
    endtask

    // A run of release 1.4 by name; limited makes them all in turn.
    task automatic run_limited(input string name);
        string parts [$];

        if (name == "limited") begin
            parts = '{"limited_rate", "limited_off", "limited_zero", "limited_within", "limited_rows",
                      "limited_pressure", "limited_clear", "limited_abort", "limited_tables",
                      "limited_reset_axi", "limited_reset_core"};
        end else begin
            parts = '{name};
        end
        foreach (parts[index]) begin
            limited_begin(limited_case(parts[index]));
            case (parts[index])
                "limited_rate":       run_limited_rate();
                "limited_off":        require_clamps("010");
                "limited_zero":       require_clamps("01");
                "limited_within":     require_clamps("001");
                "limited_rows":       require_clamps("11101");
                "limited_clear":      run_limited_clear();
                "limited_pressure":   run_limited_pressure();
                "limited_abort":      run_limited_abort();
                "limited_tables":     run_limited_tables();
                "limited_reset_core": run_limited_reset(1'b1);
                "limited_reset_axi":  run_limited_reset(1'b0);
                default:              stop_run({"unknown test ", parts[index]});
            endcase
            if (limited_case(parts[index]) == parts[index]) begin
                limited_frames_alone();
            end
            check_pass(parts[index]);
        end
        $display("LIMITED %0d STATUS reads checked, cfg_irq held to its rule at %0d", limited_reads,
                 irq_checks);
    endtask
