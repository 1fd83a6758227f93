// Edisto-SR anchored-regression 2x upscaler
//
// Luma enters at the pixel port, passes the line buffer, feature unit, record
// queue, anchor search, regression and overlap-add, and leaves as signed
// detail at the detail port. The AXI4-Lite slave runs on axi_clk and reaches
// the registers and the table port in the core domain through a four-phase
// handshake. Each domain has its own reset synchronizer, and the ports that
// must stop at once are masked by the raw resets here. Each unit of the core
// runs behind a unit clock gate that opens one cycle before work can reach it,
// and the AXI domain behind a gate at its root.
module edisto_sr #(
    parameter LANES = 4
) (
    input  wire        core_clk,
    input  wire        axi_clk,
    input  wire        core_rst_n,
    input  wire        axi_rst_n,

    input  wire [7:0]  pix_tdata,
    input  wire        pix_tvalid,
    output wire        pix_tready,
    input  wire        pix_tuser,
    input  wire        pix_tlast,

    output wire [15:0] det_tdata,
    output wire        det_tvalid,
    input  wire        det_tready,
    output wire        det_tuser,
    output wire        det_tlast,

    input  wire [15:0] cfg_awaddr,
    input  wire        cfg_awvalid,
    output wire        cfg_awready,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    input  wire        cfg_wvalid,
    output wire        cfg_wready,
    output wire [1:0]  cfg_bresp,
    output wire        cfg_bvalid,
    input  wire        cfg_bready,
    input  wire [15:0] cfg_araddr,
    input  wire        cfg_arvalid,
    output wire        cfg_arready,
    output wire [31:0] cfg_rdata,
    output wire [1:0]  cfg_rresp,
    output wire        cfg_rvalid,
    input  wire        cfg_rready,
    output wire        cfg_irq,

    input  wire        scan_en,
    input  wire        test_mode,
    // The chains are stitched after placement.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // Domain resets
    // The core enters reset only once the slave has seen the core reset and
    // stopped taking transfers, or is in reset itself, so that no transfer is
    // taken while the registers behind it are in reset.
    wire core_reset_n;
    wire axi_reset_n;
    wire slave_running;

    edisto_reset_sync #(
        .ENTRY_HOLD(1)
    ) u_core_reset_sync (
        .clk(core_clk),
        .raw_n(core_rst_n),
        .test_mode(test_mode),
        .hold(slave_running),
        .rst_n(core_reset_n)
    );

    edisto_reset_sync u_axi_reset_sync (
        .clk(axi_clk),
        .raw_n(axi_rst_n),
        .test_mode(test_mode),
        .hold(1'b0),
        .rst_n(axi_reset_n)
    );

    // Root gate of the AXI domain
    wire axi_wake;
    wire axi_open;
    wire axi_gated_clk;

    edisto_unit_gate u_axi_gate (
        .clk(axi_clk),
        .rst_n(axi_reset_n),
        .scan_en(scan_en),
        .wake(axi_wake),
        .open(axi_open),
        .gated_clk(axi_gated_clk)
    );

    // AXI4-Lite slave
    wire        slave_awready;
    wire        slave_wready;
    wire        slave_bvalid;
    wire        slave_arready;
    wire        slave_rvalid;
    wire        req;
    wire        req_write;
    wire [15:0] req_address;
    wire [31:0] req_wdata;
    wire [3:0]  req_strb;
    wire        ack;
    wire [31:0] ack_rdata;
    wire        ack_error;
    wire        irq_pending;

    edisto_axil u_axil (
        .free_clk(axi_clk),
        .clk(axi_gated_clk),
        .rst_n(axi_reset_n),
        .scan_en(scan_en),
        .core_rst_n(core_rst_n),
        .gate_open(axi_open),
        .wake(axi_wake),
        .core_seen_running(slave_running),
        .cfg_awaddr(cfg_awaddr),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(slave_awready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(slave_wready),
        .cfg_bresp(cfg_bresp),
        .cfg_bvalid(slave_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_araddr(cfg_araddr),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(slave_arready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp),
        .cfg_rvalid(slave_rvalid),
        .cfg_rready(cfg_rready),
        .cfg_irq(cfg_irq),
        .req(req),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .req_strb(req_strb),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_error(ack_error),
        .irq_pending(irq_pending)
    );

    assign cfg_awready = slave_awready & axi_rst_n;
    assign cfg_wready = slave_wready & axi_rst_n;
    assign cfg_bvalid = slave_bvalid & axi_rst_n;
    assign cfg_arready = slave_arready & axi_rst_n;
    assign cfg_rvalid = slave_rvalid & axi_rst_n;

    // Registers and table port
    wire         enable;
    wire [8:0]   width;
    wire [7:0]   height;
    wire [10:0]  threshold;
    wire [7:0]   detail_limit;
    wire         engine_idle;
    wire         frame_done;
    wire         frame_error;
    wire         pixel_dropped;
    wire         detail_clamped;
    wire         tbl_mode;
    wire         tbl_valid;
    wire         tbl_write;
    wire [2:0]   tbl_target;
    wire [9:0]   tbl_word;
    wire         tbl_upper;
    wire [31:0]  tbl_wdata;
    wire [3:0]   tbl_strb;
    wire [63:0]  proj_rdata;
    wire [63:0]  dict_rdata;
    wire [255:0] bank_rdata;
    wire         enable_wake;
    wire         table_wake;

    edisto_regs u_regs (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .req(req),
        .req_write(req_write),
        .req_address(req_address),
        .req_wdata(req_wdata),
        .req_strb(req_strb),
        .ack(ack),
        .ack_rdata(ack_rdata),
        .ack_error(ack_error),
        .irq_pending(irq_pending),
        .enable_wake(enable_wake),
        .table_wake(table_wake),
        .enable(enable),
        .width(width),
        .height(height),
        .threshold(threshold),
        .detail_limit(detail_limit),
        .idle(engine_idle),
        .frame_done(frame_done),
        .frame_error(frame_error),
        .pixel_dropped(pixel_dropped),
        .detail_clamped(detail_clamped),
        .tbl_mode(tbl_mode),
        .tbl_valid(tbl_valid),
        .tbl_write(tbl_write),
        .tbl_target(tbl_target),
        .tbl_word(tbl_word),
        .tbl_upper(tbl_upper),
        .tbl_wdata(tbl_wdata),
        .tbl_strb(tbl_strb),
        .proj_rdata(proj_rdata),
        .dict_rdata(dict_rdata),
        .bank_rdata(bank_rdata)
    );

    // Unit clock gates
    // A wake is high in the cycle before the edge that brings a unit work: a
    // pixel at the port, a record or group leaving the unit upstream, a table
    // access, a change of ENABLE, or the unit itself or a neighbour that hands
    // it state still busy.
    wire linebuf_idle;
    wire linebuf_busy;
    wire feature_idle;
    wire order_idle;
    wire search_idle;
    wire regress_idle;
    wire overlap_idle;
    wire port_wake;
    wire load_wake;
    wire record_wake;
    wire group_wake;

    wire linebuf_wake = port_wake | linebuf_busy | enable_wake;
    wire feature_wake = linebuf_busy | !feature_idle | table_wake | enable_wake;
    wire order_wake = !feature_idle | !order_idle | enable_wake;
    wire search_wake = load_wake | !search_idle | !regress_idle | table_wake | enable_wake;
    wire regress_wake = group_wake | !regress_idle | table_wake | enable_wake;
    wire overlap_wake = record_wake | !regress_idle | !overlap_idle | enable_wake;

    wire linebuf_clk;
    wire feature_clk;
    wire order_clk;
    wire search_clk;
    wire regress_clk;
    wire overlap_clk;

    /* verilator lint_off PINCONNECTEMPTY */
    edisto_unit_gate u_linebuf_gate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .wake(linebuf_wake),
        .open(),
        .gated_clk(linebuf_clk)
    );

    edisto_unit_gate u_feature_gate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .wake(feature_wake),
        .open(),
        .gated_clk(feature_clk)
    );

    edisto_unit_gate u_order_gate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .wake(order_wake),
        .open(),
        .gated_clk(order_clk)
    );

    edisto_unit_gate u_search_gate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .wake(search_wake),
        .open(),
        .gated_clk(search_clk)
    );

    edisto_unit_gate u_regress_gate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .wake(regress_wake),
        .open(),
        .gated_clk(regress_clk)
    );

    edisto_unit_gate u_overlap_gate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .wake(overlap_wake),
        .open(),
        .gated_clk(overlap_clk)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Line buffer and window
    wire        linebuf_ready;
    wire        win_valid;
    wire        win_ready;
    wire [71:0] win_pixels;
    wire        win_first;
    wire        win_row_last;
    wire        win_frame_last;
    wire [8:0]  win_width;
    wire [7:0]  win_height;
    wire [10:0] win_threshold;
    wire [7:0]  win_limit;

    edisto_linebuf u_linebuf (
        .free_clk(core_clk),
        .clk(linebuf_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .width(width),
        .height(height),
        .threshold(threshold),
        .detail_limit(detail_limit),
        .pix_tdata(pix_tdata),
        .pix_tvalid(pix_tvalid),
        .pix_tready(linebuf_ready),
        .pix_tuser(pix_tuser),
        .pix_tlast(pix_tlast),
        .win_valid(win_valid),
        .win_ready(win_ready),
        .win_pixels(win_pixels),
        .win_first(win_first),
        .win_row_last(win_row_last),
        .win_frame_last(win_frame_last),
        .win_width(win_width),
        .win_height(win_height),
        .win_threshold(win_threshold),
        .win_limit(win_limit),
        .frame_error(frame_error),
        .pixel_dropped(pixel_dropped),
        .port_wake(port_wake),
        .busy(linebuf_busy),
        .idle(linebuf_idle)
    );

    assign pix_tready = linebuf_ready & core_rst_n;

    // Feature unit
    wire        rec_valid;
    wire        rec_ready;
    wire        rec_textured;
    wire [63:0] rec_features;
    wire        rec_first;
    wire        rec_row_last;
    wire        rec_frame_last;
    wire [8:0]  rec_width;
    wire [7:0]  rec_height;
    wire [7:0]  rec_limit;

    edisto_feature u_feature (
        .clk(feature_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .win_valid(win_valid),
        .win_ready(win_ready),
        .win_pixels(win_pixels),
        .win_first(win_first),
        .win_row_last(win_row_last),
        .win_frame_last(win_frame_last),
        .win_width(win_width),
        .win_height(win_height),
        .win_threshold(win_threshold),
        .win_limit(win_limit),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_textured(rec_textured),
        .rec_features(rec_features),
        .rec_first(rec_first),
        .rec_row_last(rec_row_last),
        .rec_frame_last(rec_frame_last),
        .rec_width(rec_width),
        .rec_height(rec_height),
        .rec_limit(rec_limit),
        .tbl_mode(tbl_mode),
        .tbl_valid(tbl_valid),
        .tbl_write(tbl_write),
        .tbl_target(tbl_target),
        .tbl_word(tbl_word[5:0]),
        .tbl_upper(tbl_upper),
        .tbl_wdata(tbl_wdata),
        .tbl_strb(tbl_strb),
        .proj_rdata(proj_rdata),
        .idle(feature_idle)
    );

    // Record queue
    wire        load_valid;
    wire        load_ready;
    wire        load_textured;
    wire        load_close;
    wire [63:0] load_vector;
    wire        queue_full;
    wire        ord_valid;
    wire        ord_ready;
    wire        ord_textured;
    wire        ord_first;
    wire        ord_row_last;
    wire        ord_frame_last;
    wire [8:0]  ord_width;
    wire [7:0]  ord_height;
    wire [7:0]  ord_limit;

    edisto_order u_order (
        .clk(order_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .rec_valid(rec_valid),
        .rec_ready(rec_ready),
        .rec_textured(rec_textured),
        .rec_features(rec_features),
        .rec_first(rec_first),
        .rec_row_last(rec_row_last),
        .rec_frame_last(rec_frame_last),
        .rec_width(rec_width),
        .rec_height(rec_height),
        .rec_limit(rec_limit),
        .load_valid(load_valid),
        .load_ready(load_ready),
        .load_textured(load_textured),
        .load_close(load_close),
        .load_vector(load_vector),
        .queue_full(queue_full),
        .ord_valid(ord_valid),
        .ord_ready(ord_ready),
        .ord_textured(ord_textured),
        .ord_first(ord_first),
        .ord_row_last(ord_row_last),
        .ord_frame_last(ord_frame_last),
        .ord_width(ord_width),
        .ord_height(ord_height),
        .ord_limit(ord_limit),
        .load_wake(load_wake),
        .record_wake(record_wake),
        .idle(order_idle)
    );

    // Anchor search
    wire                grp_start;
    wire [2:0]          grp_count;
    wire [LANES*8-1:0]  grp_index;
    wire [LANES*64-1:0] grp_features;
    wire                grp_release;
    wire                patch_busy;
    wire                last_anchor_read;

    edisto_search #(
        .LANES(LANES)
    ) u_search (
        .clk(search_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .load_valid(load_valid),
        .load_ready(load_ready),
        .load_vector(load_vector),
        .load_textured(load_textured),
        .load_close(load_close),
        .queue_full(queue_full),
        .grp_start(grp_start),
        .grp_count(grp_count),
        .grp_index(grp_index),
        .grp_features(grp_features),
        .grp_release(grp_release),
        .patch_busy(patch_busy),
        .last_anchor_read(last_anchor_read),
        .tbl_mode(tbl_mode),
        .tbl_valid(tbl_valid),
        .tbl_write(tbl_write),
        .tbl_target(tbl_target),
        .tbl_word(tbl_word[7:0]),
        .tbl_upper(tbl_upper),
        .tbl_wdata(tbl_wdata),
        .tbl_strb(tbl_strb),
        .dict_rdata(dict_rdata),
        .group_wake(group_wake),
        .idle(search_idle)
    );

    // Regression
    wire         first_matrix_read;
    wire         patch_valid;
    wire         patch_ready;
    wire [239:0] patch_samples;

    edisto_regress #(
        .LANES(LANES)
    ) u_regress (
        .clk(regress_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .grp_start(grp_start),
        .grp_count(grp_count),
        .grp_index(grp_index),
        .grp_features(grp_features),
        .grp_release(grp_release),
        .patch_busy(patch_busy),
        .first_matrix_read(first_matrix_read),
        .patch_valid(patch_valid),
        .patch_ready(patch_ready),
        .patch_samples(patch_samples),
        .tbl_mode(tbl_mode),
        .tbl_valid(tbl_valid),
        .tbl_write(tbl_write),
        .tbl_target(tbl_target),
        .tbl_word(tbl_word),
        .tbl_upper(tbl_upper),
        .tbl_wdata(tbl_wdata),
        .tbl_strb(tbl_strb),
        .bank_rdata(bank_rdata),
        .idle(regress_idle)
    );

    // Overlap-add and detail port
    wire overlap_valid;

    edisto_overlap u_overlap (
        .clk(overlap_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .ord_valid(ord_valid),
        .ord_ready(ord_ready),
        .ord_textured(ord_textured),
        .ord_first(ord_first),
        .ord_row_last(ord_row_last),
        .ord_frame_last(ord_frame_last),
        .ord_width(ord_width),
        .ord_height(ord_height),
        .ord_limit(ord_limit),
        .patch_valid(patch_valid),
        .patch_ready(patch_ready),
        .patch_samples(patch_samples),
        .det_tdata(det_tdata),
        .det_tvalid(overlap_valid),
        .det_tready(det_tready),
        .det_tuser(det_tuser),
        .det_tlast(det_tlast),
        .frame_done(frame_done),
        .detail_clamped(detail_clamped),
        .idle(overlap_idle)
    );

    assign det_tvalid = overlap_valid & core_rst_n;

    // Engine idle
    assign engine_idle = linebuf_idle & feature_idle & order_idle & search_idle & regress_idle & overlap_idle;

    assign scan_out = 8'd0;

    // Group timing check
    // A group's first matrix read must follow its last anchor read within
    // eight cycles. A disable flushes the group, so it also clears the count.
    reg       matrix_pending;
    reg [3:0] matrix_wait;

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            matrix_pending <= 1'b0;
            matrix_wait <= 4'd0;
        end else if (!enable) begin
            matrix_pending <= 1'b0;
            matrix_wait <= 4'd0;
        end else if (last_anchor_read) begin
            matrix_pending <= 1'b1;
            matrix_wait <= 4'd1;
        end else if (first_matrix_read) begin
            matrix_pending <= 1'b0;
        end else if (matrix_pending && matrix_wait != 4'd15) begin
            matrix_wait <= matrix_wait + 4'd1;
        end
    end

    always @(posedge core_clk) begin
        if (matrix_pending) begin
            assert (first_matrix_read || matrix_wait < 4'd8);
        end
    end

endmodule
