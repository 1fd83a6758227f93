// Testbench of register writes around a pix_tuser inside a frame
`timescale 1ns / 1ps

module edisto_sr_tb_sample;

    // Case sizes
    localparam int TABLE_LIMIT = 16384;
    localparam int SCRIPT_LIMIT = 8192;
    localparam int EXPECT_LIMIT = 8192;
    localparam int FRAME_LIMIT = 256;
    localparam int PART_LIMIT = 32;

    // Registers
    localparam logic [15:0] CTRL = 16'h0000;
    localparam logic [15:0] STATUS = 16'h0004;
    localparam logic [15:0] FRAME_COUNT = 16'h0014;
    localparam logic [15:0] ID = 16'h0018;
    localparam logic [31:0] BLOCK_ID = 32'h4553_5231;
    localparam logic [31:0] STATUS_BUSY = 32'h1;
    localparam logic [31:0] STATUS_STICKY = 32'h1E;
    localparam logic [1:0]  OKAY = 2'b00;

    // Script actions, bits 49:48 of a line
    localparam int ACTION_BEAT = 0;
    localparam int ACTION_WRITE = 1;
    localparam int ACTION_END = 2;

    // Limits in core_clk cycles
    localparam int PIXEL_TIMEOUT = 100000;
    localparam int QUIET_CYCLES = 20000;
    localparam int AXI_TIMEOUT = 1000;
    localparam longint CYCLE_LIMIT = 4000000;

    // Inputs change this long after a clock edge, never at one.
    localparam real DRIVE_DELAY = 1.0;

    string case_dir = "";
    real   period_ns = 8.0;

    // Clocks and resets
    logic   core_clk = 1'b0;
    logic   axi_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   axi_rst_n = 1'b0;
    longint core_cycle = 0;
    real    core_edge_time = -1.0;

    // Ports
    logic [7:0]  pix_tdata = 8'd0;
    logic        pix_tvalid = 1'b0;
    wire         pix_tready;
    logic        pix_tuser = 1'b0;
    logic        pix_tlast = 1'b0;
    wire [15:0]  det_tdata;
    wire         det_tvalid;
    logic        det_tready = 1'b1;
    wire         det_tuser;
    wire         det_tlast;
    logic [15:0] cfg_awaddr = 16'd0;
    logic        cfg_awvalid = 1'b0;
    wire         cfg_awready;
    logic [31:0] cfg_wdata = 32'd0;
    logic [3:0]  cfg_wstrb = 4'd0;
    logic        cfg_wvalid = 1'b0;
    wire         cfg_wready;
    wire [1:0]   cfg_bresp;
    wire         cfg_bvalid;
    logic        cfg_bready = 1'b0;
    logic [15:0] cfg_araddr = 16'd0;
    logic        cfg_arvalid = 1'b0;
    wire         cfg_arready;
    wire [31:0]  cfg_rdata;
    wire [1:0]   cfg_rresp;
    wire         cfg_rvalid;
    logic        cfg_rready = 1'b0;
    wire         cfg_irq;
    wire [7:0]   scan_out;

    edisto_sr dut (
        .core_clk(core_clk),
        .axi_clk(axi_clk),
        .core_rst_n(core_rst_n),
        .axi_rst_n(axi_rst_n),
        .pix_tdata(pix_tdata),
        .pix_tvalid(pix_tvalid),
        .pix_tready(pix_tready),
        .pix_tuser(pix_tuser),
        .pix_tlast(pix_tlast),
        .det_tdata(det_tdata),
        .det_tvalid(det_tvalid),
        .det_tready(det_tready),
        .det_tuser(det_tuser),
        .det_tlast(det_tlast),
        .cfg_awaddr(cfg_awaddr),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(cfg_awready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(cfg_wready),
        .cfg_bresp(cfg_bresp),
        .cfg_bvalid(cfg_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_araddr(cfg_araddr),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(cfg_arready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rready(cfg_rready),
        .cfg_irq(cfg_irq),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Verdict
    int    error_count = 0;
    int    part_errors = 0;
    string part_name = "";

    function automatic void fail(input string message);
        error_count++;
        part_errors++;
        if (error_count <= 60) begin
            $display("ERROR at %.3f ns%s: %s", $realtime, part_name == "" ? "" : {", part ", part_name}, message);
        end
    endfunction

    task automatic finish_run();
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", error_count);
        end
        $finish;
    endtask

    // Case files
    logic [47:0] table_line [TABLE_LIMIT];
    logic [51:0] script_line [SCRIPT_LIMIT];
    logic [19:0] expect_line [EXPECT_LIMIT];
    logic [31:0] frame_word [4 * FRAME_LIMIT];
    string       part_names [PART_LIMIT];
    int          part_first_frame [PART_LIMIT];
    int          part_frames [PART_LIMIT];
    logic [31:0] part_status [PART_LIMIT];

    int table_count = 0;
    int script_count = 0;
    int part_count = 0;

    // Last pixel or detail transfer
    longint last_activity = 0;

    task automatic read_case();
        int    handle;
        int    fields;
        string name;
        int    first;
        int    frames;
        logic [31:0] status;

        for (int line = 0; line < TABLE_LIMIT; line++) begin
            table_line[line] = '1;
        end
        for (int line = 0; line < SCRIPT_LIMIT; line++) begin
            script_line[line] = '1;
        end
        for (int index = 0; index < 4 * FRAME_LIMIT; index++) begin
            frame_word[index] = '1;
        end
        $readmemh({case_dir, "tables.hex"}, table_line);
        $readmemh({case_dir, "script.hex"}, script_line);
        $readmemh({case_dir, "expect.hex"}, expect_line);
        $readmemh({case_dir, "frames.hex"}, frame_word);
        while (table_count < TABLE_LIMIT && table_line[table_count] !== '1) begin
            table_count++;
        end
        while (script_count < SCRIPT_LIMIT && script_line[script_count] !== '1) begin
            script_count++;
        end

        handle = $fopen({case_dir, "parts.txt"}, "r");
        if (handle == 0) begin
            fail({"no parts.txt in ", case_dir});
            finish_run();
        end
        while (!$feof(handle) && part_count < PART_LIMIT) begin
            fields = $fscanf(handle, "%s %d %d %h\n", name, first, frames, status);
            if (fields == 4) begin
                part_names[part_count] = name;
                part_first_frame[part_count] = first;
                part_frames[part_count] = frames;
                part_status[part_count] = status;
                part_count++;
            end
        end
        $fclose(handle);
        if (table_count == 0 || script_count == 0 || part_count == 0) begin
            fail({"empty test case in ", case_dir});
            finish_run();
        end
        $display("CASE %s: %0d table writes, %0d script lines, %0d parts", case_dir, table_count,
                 script_count, part_count);
    endtask

    // Clocks
    // axi_clk toggles at every rising edge of core_clk.
    task automatic run_clocks();
        forever begin
            #(period_ns / 2.0);
            core_cycle++;
            core_edge_time = $realtime;
            core_clk = 1'b1;
            axi_clk = !axi_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    endtask

    task automatic leave_edge();
        if ($realtime == core_edge_time) begin
            #(DRIVE_DELAY);
        end
    endtask

    always @(posedge core_clk) begin
        if (core_cycle > CYCLE_LIMIT) begin
            fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
            finish_run();
        end
    end

    // AXI4-Lite master
    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        bit          address_done;
        bit          data_done;
        bit          response_done;
        logic [1:0]  response;
        int          cycles;

        @(posedge axi_clk);
        #(DRIVE_DELAY);
        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = 4'hF;
        cfg_wvalid = 1'b1;
        cfg_bready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        response_done = 1'b0;
        cycles = 0;
        while (!response_done) begin
            @(posedge axi_clk);
            address_done |= cfg_awvalid && cfg_awready === 1'b1;
            data_done |= cfg_wvalid && cfg_wready === 1'b1;
            if (cfg_bvalid === 1'b1) begin
                response_done = 1'b1;
                response = cfg_bresp;
            end
            #(DRIVE_DELAY);
            if (address_done) begin
                cfg_awvalid = 1'b0;
            end
            if (data_done) begin
                cfg_wvalid = 1'b0;
            end
            if (++cycles > AXI_TIMEOUT) begin
                fail($sformatf("write of %04h not answered", address));
                finish_run();
            end
        end
        cfg_bready = 1'b0;
        if (response !== OKAY) begin
            fail($sformatf("write of %08h to %04h ended with response %b", data, address, response));
        end
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data);
        bit   address_done;
        bit   response_done;
        int   cycles;

        @(posedge axi_clk);
        #(DRIVE_DELAY);
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        cfg_rready = 1'b1;
        address_done = 1'b0;
        response_done = 1'b0;
        cycles = 0;
        while (!response_done) begin
            @(posedge axi_clk);
            address_done |= cfg_arvalid && cfg_arready === 1'b1;
            if (cfg_rvalid === 1'b1) begin
                response_done = 1'b1;
                data = cfg_rdata;
                if (cfg_rresp !== OKAY) begin
                    fail($sformatf("read of %04h ended with response %b", address, cfg_rresp));
                end
            end
            #(DRIVE_DELAY);
            if (address_done) begin
                cfg_arvalid = 1'b0;
            end
            if (++cycles > AXI_TIMEOUT) begin
                fail($sformatf("read of %04h not answered", address));
                finish_run();
            end
        end
        cfg_rready = 1'b0;
    endtask

    // Pixel source
    // The next beat is presented right after a transfer, so pix_tvalid stays high
    // between beats that no register write separates.
    task automatic send_beat(input logic [9:0] beat);
        int waited;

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
            if (++waited > PIXEL_TIMEOUT) begin
                fail($sformatf("pixel not taken in %0d cycles", PIXEL_TIMEOUT));
                finish_run();
            end
        end
        last_activity = core_cycle;
        leave_edge();
        pix_tvalid = 1'b0;
    endtask

    // Detail sink
    logic [17:0] got_beat [EXPECT_LIMIT];
    int          got_count = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && det_tvalid === 1'b1 && det_tready) begin
            if (got_count < EXPECT_LIMIT) begin
                got_beat[got_count] = {det_tlast, det_tuser, det_tdata};
            end
            got_count++;
            last_activity = core_cycle;
        end
    end

    // Premise of every part
    // Each part holds a pix_tuser pixel in the line buffer, in its port register or
    // input queue, while another pix_tuser pixel is taken, or it tests nothing. This
    // looks inside the design.
    int tuser_overlaps = 0;

    function automatic bit tuser_waiting();
        bit found;

        found = dut.u_linebuf.input_valid && dut.u_linebuf.input_user;
        for (int entry = 0; entry < 4; entry++) begin
            if (entry < int'(dut.u_linebuf.queue_count) && dut.u_linebuf.queue_entry[entry][8]) begin
                found = 1'b1;
            end
        end
        return found;
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n && pix_tvalid && pix_tready === 1'b1 && pix_tuser && tuser_waiting()) begin
            tuser_overlaps++;
        end
    end

    // Part check
    function automatic string beat_text(input logic [17:0] beat);
        return $sformatf("tlast %b tuser %b pixels %0d %0d", beat[17], beat[16],
                         $signed(beat[7:0]), $signed(beat[15:8]));
    endfunction

    function automatic void check_beats(input int part);
        int got_start [FRAME_LIMIT];
        int got_frames;
        int frame;
        int first;
        int expected_beats;
        int row_beats;
        int got_beats;
        logic [17:0] expected;

        if (got_count > EXPECT_LIMIT) begin
            fail($sformatf("%0d detail beats, more than the bench keeps", got_count));
            return;
        end
        got_frames = 0;
        for (int beat = 0; beat < got_count; beat++) begin
            if (beat == 0 && !got_beat[beat][16]) begin
                fail("first detail beat without det_tuser");
            end
            if ((beat == 0 || got_beat[beat][16]) && got_frames < FRAME_LIMIT) begin
                got_start[got_frames++] = beat;
            end
        end
        if (got_frames != part_frames[part]) begin
            fail($sformatf("%0d frames left the detail port, expected %0d", got_frames, part_frames[part]));
        end

        for (int index = 0; index < part_frames[part] && index < got_frames; index++) begin
            frame = part_first_frame[part] + index;
            first = frame_word[4 * frame + 1];
            expected_beats = frame_word[4 * frame + 2];
            row_beats = frame_word[4 * frame + 3];
            got_beats = (index + 1 < got_frames ? got_start[index + 1] : got_count) - got_start[index];
            if (got_beats != expected_beats) begin
                fail($sformatf("frame %0d (%0dx%0d) left with %0d beats, expected %0d", index, row_beats,
                               expected_beats / (2 * row_beats), got_beats, expected_beats));
            end
            for (int beat = 0; beat < expected_beats && beat < got_beats; beat++) begin
                expected = expect_line[first + beat][17:0];
                if (got_beat[got_start[index] + beat] !== expected) begin
                    fail($sformatf("frame %0d, output row %0d, beat %0d: got %s, expected %s", index,
                                   beat / row_beats, beat % row_beats,
                                   beat_text(got_beat[got_start[index] + beat]), beat_text(expected)));
                    break;
                end
            end
        end
    endfunction

    // Wait until the engine is idle and nothing has moved for a while
    task automatic wait_quiet();
        logic [31:0] data;

        forever begin
            repeat (64) begin
                @(posedge core_clk);
            end
            read_register(STATUS, data);
            if ((data & STATUS_BUSY) == 0 && core_cycle - last_activity > 200) begin
                break;
            end
            if (core_cycle - last_activity > QUIET_CYCLES) begin
                fail($sformatf("STATUS.BUSY still set %0d cycles after the last transfer", QUIET_CYCLES));
                break;
            end
        end
    endtask

    task automatic end_part(input int part);
        logic [31:0] data;

        wait_quiet();
        if (tuser_overlaps == 0) begin
            fail("no pix_tuser pixel was taken while another one waited in the line buffer");
        end
        check_beats(part);
        read_register(STATUS, data);
        if ((data & STATUS_STICKY) !== part_status[part]) begin
            fail($sformatf("STATUS sticky bits %02h, expected %02h (FRAME_ERROR %b and PIXEL_DROPPED %b, expected %b and %b)",
                           data & STATUS_STICKY, part_status[part], data[2], data[3],
                           part_status[part][2], part_status[part][3]));
        end
        read_register(FRAME_COUNT, data);
        if (data !== 32'(part_frames[part])) begin
            fail($sformatf("FRAME_COUNT %0d, expected %0d", data, part_frames[part]));
        end
        if (part_errors == 0) begin
            $display("PART %s ok: %0d frames, %0d beats", part_name, part_frames[part], got_count);
        end else begin
            $display("PART %s FAIL with %0d errors", part_name, part_errors);
        end
    endtask

    // Resets
    // A core reset starts each part. It keeps the tables and clears the
    // registers, the sticky bits and FRAME_COUNT.
    task automatic core_reset();
        leave_edge();
        core_rst_n = 1'b0;
        repeat (8) begin
            @(posedge core_clk);
        end
        leave_edge();
        core_rst_n = 1'b1;
        repeat (40) begin
            @(posedge core_clk);
        end
    endtask

    task automatic start_part(input int part);
        logic [31:0] data;

        part_name = part_names[part];
        part_errors = 0;
        core_reset();
        read_register(ID, data);
        if (data !== BLOCK_ID) begin
            fail($sformatf("ID reads %08h after a core reset", data));
        end
        write_register(CTRL, 32'h1);
        repeat (20) begin
            @(posedge core_clk);
        end
        got_count = 0;
        tuser_overlaps = 0;
        last_activity = core_cycle;
    endtask

    task automatic run_script();
        int part;

        part = 0;
        start_part(part);
        for (int line = 0; line < script_count; line++) begin
            case (int'(script_line[line][49:48]))
                ACTION_BEAT: send_beat(script_line[line][9:0]);
                ACTION_WRITE: write_register(script_line[line][47:32], script_line[line][31:0]);
                ACTION_END: begin
                    end_part(part);
                    part++;
                    if (part < part_count) begin
                        start_part(part);
                    end
                end
                default: fail($sformatf("script line %0d holds %013h", line, script_line[line]));
            endcase
        end
        if (part != part_count) begin
            fail($sformatf("script ends after %0d of %0d parts", part, part_count));
        end
    endtask

    initial begin
        string text;

        if (!$value$plusargs("sample_cases=%s", case_dir)) begin
            fail("no +sample_cases=DIR/ for the case folder");
            finish_run();
        end
        if ($value$plusargs("period_ns=%s", text)) begin
            period_ns = text.atoreal();
        end
        $display("TEST sample, core_clk %.3f ns", period_ns);
        read_case();
        fork
            run_clocks();
        join_none

        repeat (10) begin
            @(posedge core_clk);
        end
        leave_edge();
        axi_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (40) begin
            @(posedge core_clk);
        end
        for (int line = 0; line < table_count; line++) begin
            write_register(table_line[line][47:32], table_line[line][31:0]);
        end
        run_script();
        finish_run();
    end

endmodule
