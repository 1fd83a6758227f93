// Self-checking top-level testbench of edisto_sr
`timescale 1ns / 1ps

module edisto_sr_tb;

    // Case sizes
    localparam int TABLE_LIMIT = 16384;
    localparam int STREAM_LIMIT = 131072;
    localparam int GEOMETRY_LIMIT = 256;
    localparam int EXPECT_LIMIT = 262144;
    localparam int FRAME_LIMIT = 256;

    // Register map
    localparam logic [15:0] CTRL = 16'h0000;
    localparam logic [15:0] STATUS = 16'h0004;
    localparam logic [15:0] WIDTH = 16'h0008;
    localparam logic [15:0] HEIGHT = 16'h000C;
    localparam logic [15:0] FLAT_THRESHOLD = 16'h0010;
    localparam logic [15:0] FRAME_COUNT = 16'h0014;
    localparam logic [15:0] ID = 16'h0018;
    localparam logic [15:0] DETAIL_LIMIT = 16'h001C;

    localparam logic [31:0] CTRL_ENABLE = 32'h1;
    localparam logic [31:0] CTRL_IRQ_DONE = 32'h2;
    localparam logic [31:0] CTRL_IRQ_ERROR = 32'h4;
    localparam logic [31:0] STATUS_BUSY = 32'h1;
    localparam logic [31:0] STATUS_FRAME_DONE = 32'h2;
    localparam logic [31:0] STATUS_FRAME_ERROR = 32'h4;
    localparam logic [31:0] STATUS_PIXEL_DROPPED = 32'h8;
    localparam logic [31:0] STATUS_LIMITED = 32'h10;
    localparam logic [31:0] STATUS_STICKY = 32'h1E;
    localparam logic [31:0] BLOCK_ID = 32'h4553_5231;
    localparam logic [7:0]  LIMIT_RESET = 8'd128;

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Run options
    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 9.43;
    real   axi_period_ns = 18.86;
    string case_dir = "";
    string case_name = "";
    string then_name = "";

    // The release 1.4 case folders come with the ECO's patches, in its copy.
    string eco_cases = "build/edisto_sr_eco2/src/tests/cases/";

    // Clocks and resets
    logic   core_clk = 1'b0;
    logic   axi_clk = 1'b0;
    logic   core_rst_n = 1'b0;
    logic   axi_rst_n = 1'b0;
    logic   test_mode = 1'b0;
    longint core_cycle = 0;
    longint axi_cycle = 0;

    // Pixel port
    logic [7:0] pix_tdata = 8'd0;
    logic       pix_tvalid = 1'b0;
    wire        pix_tready;
    logic       pix_tuser = 1'b0;
    logic       pix_tlast = 1'b0;

    // Detail port
    wire [15:0] det_tdata;
    wire        det_tvalid;
    logic       det_tready = 1'b0;
    wire        det_tuser;
    wire        det_tlast;

    // Configuration port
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
        .test_mode(test_mode),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // Run state
    int     error_count = 0;
    bit     reset_checks_on = 1'b0;
    bit     output_checks_on = 1'b0;
    bit     engine_enabled = 1'b0;
    bit     shadow_valid = 1'b0;
    int     core_reset_epoch = 0;
    int     axi_reset_epoch = 0;
    real    core_fall_time = 0.0;
    real    axi_fall_time = 0.0;
    longint progress_cycle = 0;
    bit     progress_watch = 1'b0;
    longint progress_limit = 60000;
    longint cycle_limit = 4000000;

    // Probe points
    // The bench itself sees only the ports. The probe bench (edisto_sr_tb_probes)
    // reads these to check the design's inside: no SRAM may be enabled while
    // sram_quiet is set, each change of gate_probe_count asks whether the
    // unit gate gate_probe_unit is closed, and each change of limit_probe_count
    // asks whether the overlap-add has started the next frame, at limit
    // limit_probe_value, while the previous one still waits for the detail port.
    // probe_context names the step in the probe bench's reports.
    localparam int UNIT_FEATURE = 0;
    localparam int UNIT_SEARCH = 1;
    localparam int UNIT_REGRESS = 2;

    bit    sram_quiet = 1'b0;
    int    gate_probe_unit = UNIT_FEATURE;
    int    gate_probe_count = 0;
    int    limit_probe_count = 0;
    logic [7:0] limit_probe_value = LIMIT_RESET;
    string probe_context = "";

    // Case data
    logic [47:0] table_line [TABLE_LIMIT];
    logic [47:0] rewrite_line [TABLE_LIMIT];
    logic [11:0] stream_line [STREAM_LIMIT];
    logic [31:0] geometry_line [GEOMETRY_LIMIT];
    logic [7:0]  limit_line [GEOMETRY_LIMIT];
    logic [19:0] expect_line [EXPECT_LIMIT];
    logic [31:0] count_line [8];
    logic [31:0] frame_word [6 * FRAME_LIMIT];
    logic [31:0] limited_word [5 * FRAME_LIMIT + 5];
    logic [31:0] disable_line [8];

    int table_count = 0;
    int rewrite_count = 0;
    int stream_count = 0;
    int geometry_count = 0;
    int expect_count = 0;
    int frame_count = 0;
    int disable_beat = -1;

    int frame_start_beat [FRAME_LIMIT];
    int frame_pixels [FRAME_LIMIT];
    int frame_expect_first [FRAME_LIMIT];
    int frame_expect_lines [FRAME_LIMIT];
    int frame_errors [FRAME_LIMIT];
    int frame_drops [FRAME_LIMIT];
    int frame_width [FRAME_LIMIT];

    // Drive point
    // The bench changes design inputs a little after a clock edge and samples
    // outputs at the edge. Verilator lets flops see a non-blocking drive made
    // right after an edge in that same edge, so inputs never change at one.
    localparam real DRIVE_DELAY = 1.0;

    real core_edge_time = -1.0;

    task automatic leave_edge();
        if ($realtime == core_edge_time) begin
            #(DRIVE_DELAY);
        end
    endtask

    // Random numbers
    // Each user keeps its own xorshift state, so a run repeats exactly for one seed.
    function automatic int random_below(inout int unsigned state, input int limit);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return int'(state % limit);
    endfunction

    // Verdict
    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 40) begin
            $display("ERROR at %.3f ns: %s", $realtime, message);
        end
    endfunction

    function automatic void check_pass(input string name);
        if (error_count == 0) begin
            $display("CHECK %s ok", name);
        end
    endfunction

    `include "edisto_sr_tb_axil.svh"
    `include "edisto_sr_tb_stream.svh"

    task automatic finish_run();
        $display("SUMMARY %s: %0d frames checked, %0d beats checked, %0d beats of cut frames, %0d pixels sent",
                 test_name, frames_checked, beats_checked, beats_ignored, pixels_taken);
        if (mismatch_count > 0) begin
            fail($sformatf("%0d detail beats differ from expect.hex", mismatch_count));
        end
        $display("FIGURE cycles %0d", core_cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", error_count);
        end
        $finish;
    endtask

    task automatic stop_run(input string reason);
        fail(reason);
        $display("  state: beat %0d of %0d, frame line %0d (state %0d, beat %0d), %0d beats taken",
                 beat_next, stream_count, check_line, check_state, check_offset, beats_taken);
        finish_run();
    endtask

    // Options
    function automatic void read_options();
        string text;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("then=%s", then_name));
        void'($value$plusargs("eco_cases=%s", eco_cases));
        if ($value$plusargs("period_ns=%s", text)) begin
            period_ns = text.atoreal();
        end
        axi_period_ns = 2.0 * period_ns;
        case_name = (test_name.len() >= 7 && test_name.substr(0, 6) == "limited") ? "limited_one" : test_name;
        case_dir = case_folder(case_name);
        source_random ^= 32'(seed) * 32'h9E37_79B9;
        sink_random ^= 32'(seed) * 32'h85EB_CA6B;
        axi_random ^= 32'(seed) * 32'hC2B2_AE35;
    endfunction

    function automatic bit file_exists(input string name);
        int handle;

        handle = $fopen(name, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic string case_folder(input string name);
        if (file_exists({eco_cases, name, "/counts.hex"})) begin
            return {eco_cases, name, "/"};
        end
        return {"tests/cases/", name, "/"};
    endfunction

    // Case files
    task automatic read_case();
        int lines;
        int tusers;

        if (!file_exists({case_dir, "counts.hex"})) begin
            stop_run({"no test case in ", case_dir});
        end
        $readmemh({case_dir, "counts.hex"}, count_line);
        table_count = count_line[0];
        stream_count = count_line[1];
        geometry_count = count_line[2];
        expect_count = count_line[3];
        if (table_count > TABLE_LIMIT || stream_count > STREAM_LIMIT
                || geometry_count > GEOMETRY_LIMIT || expect_count > EXPECT_LIMIT) begin
            stop_run("test case larger than the bench's arrays");
        end

        if (table_count > 0) begin
            $readmemh({case_dir, "tables.hex"}, table_line);
        end
        if (stream_count > 0) begin
            $readmemh({case_dir, "stream.hex"}, stream_line);
        end
        if (geometry_count > 0) begin
            $readmemh({case_dir, "geometry.hex"}, geometry_line);
        end
        for (int line = 0; line < GEOMETRY_LIMIT; line++) begin
            limit_line[line] = LIMIT_RESET;
        end
        if (geometry_count > 0 && file_exists({case_dir, "limits.hex"})) begin
            $readmemh({case_dir, "limits.hex"}, limit_line);
        end
        if (expect_count > 0) begin
            $readmemh({case_dir, "expect.hex"}, expect_line);
        end

        // Optional files end at the first all-ones entry
        for (int index = 0; index < 6 * FRAME_LIMIT; index++) begin
            frame_word[index] = '1;
        end
        for (int index = 0; index < TABLE_LIMIT; index++) begin
            rewrite_line[index] = '1;
        end
        disable_line[0] = '1;
        if (expect_count > 0) begin
            $readmemh({case_dir, "frames.hex"}, frame_word);
        end
        if (file_exists({case_dir, "tables2.hex"})) begin
            $readmemh({case_dir, "tables2.hex"}, rewrite_line);
        end
        if (file_exists({case_dir, "disable.hex"})) begin
            $readmemh({case_dir, "disable.hex"}, disable_line);
            disable_beat = disable_line[0];
        end
        while (rewrite_count < TABLE_LIMIT && rewrite_line[rewrite_count] !== '1) begin
            rewrite_count++;
        end

        // Frames and their detail widths
        for (int line = 0; line < FRAME_LIMIT; line++) begin
            line_done[line] = 1'b0;
            line_open_cycle[line] = 0;
            frame_alternate[line] = -1;
            frame_outcome[line] = OUTCOME_NONE;
        end
        lines = 0;
        while (frame_count < FRAME_LIMIT && frame_word[6 * frame_count] !== '1) begin
            frame_start_beat[frame_count] = frame_word[6 * frame_count];
            frame_pixels[frame_count] = frame_word[6 * frame_count + 1];
            frame_expect_first[frame_count] = frame_word[6 * frame_count + 2];
            frame_expect_lines[frame_count] = frame_word[6 * frame_count + 3];
            frame_errors[frame_count] = frame_word[6 * frame_count + 4];
            frame_drops[frame_count] = frame_word[6 * frame_count + 5];
            frame_width[frame_count] = 0;
            for (int beat = 0; beat < frame_expect_lines[frame_count]; beat++) begin
                if (expect_line[frame_expect_first[frame_count] + beat][17]) begin
                    frame_width[frame_count] = beat + 1;
                    break;
                end
            end
            if (frame_width[frame_count] == 0
                    || frame_expect_lines[frame_count] != 2 * frame_pixels[frame_count]
                    || frame_expect_first[frame_count] != lines) begin
                stop_run($sformatf("frame %0d of frames.hex does not match expect.hex", frame_count));
            end
            lines += frame_expect_lines[frame_count];
            frame_count++;
        end
        if (lines != expect_count) begin
            stop_run("frames.hex and counts.hex disagree on the expected beats");
        end
        read_limited();

        tusers = 0;
        for (int index = 0; index < stream_count; index++) begin
            tusers += int'(stream_line[index][8]);
        end
        if (tusers != geometry_count) begin
            stop_run("stream.hex has a different number of tuser beats than geometry.hex");
        end
        $display("CASE %s: %0d table writes, %0d beats, %0d frames, %0d expected beats",
                 case_dir, table_count, stream_count, frame_count, expect_count);
    endtask

    // Clocks
    // axi_clk toggles on every core_clk rising edge, so its rising edges fall
    // on every other core_clk rising edge.
    task automatic run_clocks();
        forever begin
            #(period_ns / 2.0);
            core_cycle++;
            if (!axi_clk) begin
                axi_cycle++;
            end
            core_edge_time = $realtime;
            core_clk = 1'b1;
            axi_clk = !axi_clk;
            #(period_ns / 2.0);
            core_clk = 1'b0;
        end
    endtask

    // Ports in reset
    function automatic void check_core_ports(input string when);
        if (pix_tready !== 1'b0) begin
            fail($sformatf("pix_tready is %b while core_rst_n is low (%s)", pix_tready, when));
        end
        if (det_tvalid !== 1'b0) begin
            fail($sformatf("det_tvalid is %b while core_rst_n is low (%s)", det_tvalid, when));
        end
    endfunction

    function automatic void check_axi_ports(input string when);
        if ({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'b0) begin
            fail($sformatf("AXI ready or valid high while axi_rst_n is low (%s): %b", when,
                           {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}));
        end
    endfunction

    always @(negedge core_rst_n) begin
        core_fall_time = $realtime;
        core_reset_epoch++;
        engine_enabled = 1'b0;
        shadow_valid = 1'b0;
        shadow_limit = LIMIT_RESET;
        checker_abort();
        limited_core_reset();
        #0.01;
        if (reset_checks_on) begin
            check_core_ports("just after core_rst_n fell");
        end
    end

    always @(posedge core_rst_n) begin
        limited_core_release();
    end

    // A master in reset drops its valids at once.
    always @(negedge axi_rst_n) begin
        axi_fall_time = $realtime;
        axi_reset_epoch++;
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        cfg_bready = 1'b0;
        cfg_rready = 1'b0;
        #0.01;
        if (reset_checks_on) begin
            check_axi_ports("just after axi_rst_n fell");
        end
    end

    // Core edge monitors
    bit          det_waiting = 1'b0;
    logic [17:0] det_waiting_beat = 18'd0;
    int          det_waiting_epoch = 0;
    bit          unknown_seen = 1'b0;

    always @(posedge core_clk) begin
        if (reset_checks_on && core_rst_n !== 1'b1) begin
            check_core_ports("at a core_clk edge");
        end
        if (reset_checks_on && axi_rst_n !== 1'b1) begin
            check_axi_ports("at a core_clk edge");
        end

        if (output_checks_on && !unknown_seen) begin
            if ($isunknown({pix_tready, det_tvalid, cfg_awready, cfg_wready, cfg_arready,
                            cfg_bvalid, cfg_rvalid, cfg_irq})) begin
                unknown_seen = 1'b1;
                fail($sformatf("unknown control output: pix_tready %b det_tvalid %b ready %b%b%b valid %b%b irq %b",
                               pix_tready, det_tvalid, cfg_awready, cfg_wready, cfg_arready,
                               cfg_bvalid, cfg_rvalid, cfg_irq));
            end
        end

        // A detail beat holds until taken
        if (output_checks_on && core_rst_n === 1'b1) begin
            if (det_waiting && det_waiting_epoch == core_reset_epoch) begin
                if (det_tvalid !== 1'b1) begin
                    fail("det_tvalid fell before det_tready took the beat");
                end else if ({det_tlast, det_tuser, det_tdata} !== det_waiting_beat) begin
                    fail($sformatf("detail beat changed from %05h to %05h while det_tready was low",
                                   det_waiting_beat, {det_tlast, det_tuser, det_tdata}));
                end
            end
            det_waiting = det_tvalid === 1'b1 && det_tready !== 1'b1;
            det_waiting_beat = {det_tlast, det_tuser, det_tdata};
            det_waiting_epoch = core_reset_epoch;
        end else begin
            det_waiting = 1'b0;
        end

        // Watchdog
        if (core_cycle > cycle_limit) begin
            stop_run($sformatf("watchdog: run passed %0d cycles", cycle_limit));
        end
        if (progress_watch && core_cycle - progress_cycle > progress_limit) begin
            stop_run($sformatf("watchdog: no pixel, detail beat or AXI response for %0d cycles",
                               progress_limit));
        end
    end

    // AXI edge monitors
    bit          b_waiting = 1'b0;
    logic [1:0]  b_waiting_response = 2'b00;
    bit          r_waiting = 1'b0;
    logic [33:0] r_waiting_value = 34'd0;
    int          writes_open = 0;
    int          reads_open = 0;
    int          address_taken = 0;
    int          data_taken = 0;

    always @(posedge axi_clk) begin
        if (reset_checks_on && axi_rst_n === 1'b1 && core_rst_n !== 1'b1
                && $realtime - core_fall_time > 2.0 * axi_period_ns + 0.05) begin
            if (cfg_awready === 1'b1 || cfg_wready === 1'b1 || cfg_arready === 1'b1) begin
                fail($sformatf("AXI ready high %.2f ns after core_rst_n fell", $realtime - core_fall_time));
            end
        end

        if (output_checks_on && axi_rst_n === 1'b1) begin
            // Responses hold until taken
            if (b_waiting && (cfg_bvalid !== 1'b1 || cfg_bresp !== b_waiting_response)) begin
                fail("write response changed or fell before bready");
            end
            if (r_waiting && (cfg_rvalid !== 1'b1 || {cfg_rresp, cfg_rdata} !== r_waiting_value)) begin
                fail("read response changed or fell before rready");
            end
            b_waiting = cfg_bvalid === 1'b1 && !cfg_bready;
            b_waiting_response = cfg_bresp;
            r_waiting = cfg_rvalid === 1'b1 && !cfg_rready;
            r_waiting_value = {cfg_rresp, cfg_rdata};

            // Responses only to transfers that were taken
            if (cfg_bvalid === 1'b1 && writes_open <= 0) begin
                fail("bvalid without a write in progress");
            end
            if (cfg_rvalid === 1'b1 && reads_open <= 0) begin
                fail("rvalid without a read in progress");
            end
            if (cfg_awvalid && cfg_awready === 1'b1) begin
                address_taken++;
            end
            if (cfg_wvalid && cfg_wready === 1'b1) begin
                data_taken++;
            end
            while (address_taken > 0 && data_taken > 0) begin
                address_taken--;
                data_taken--;
                writes_open++;
            end
            if (cfg_arvalid && cfg_arready === 1'b1) begin
                reads_open++;
            end
            if (cfg_bvalid === 1'b1 && cfg_bready) begin
                writes_open--;
            end
            if (cfg_rvalid === 1'b1 && cfg_rready) begin
                reads_open--;
            end
        end else begin
            b_waiting = 1'b0;
            r_waiting = 1'b0;
            writes_open = 0;
            reads_open = 0;
            address_taken = 0;
            data_taken = 0;
        end
    end

    `include "edisto_sr_tb_runs.svh"
    `include "edisto_sr_tb_limited.svh"

    initial begin
        read_options();
        $display("TEST %s, seed %0d, core_clk %.3f ns", test_name, seed, period_ns);
        read_case();
        fork
            run_clocks();
            run_test();
        join_none
    end

endmodule
