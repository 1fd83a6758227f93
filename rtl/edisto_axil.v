// AXI4-Lite slave, axi_clk domain
//
// Each of the AW, W and AR channels has a one-entry buffer, and its ready is
// high while that buffer is empty. We serve one buffered transfer at a time,
// a complete write before a read, and pass it to the core domain as a
// four-phase req/ack handshake. The core's reset state comes through a
// two-flop synchronizer: while it shows the core in reset the readies are
// low, and every transfer already buffered or in progress ends with SLVERR.
module edisto_axil (
    input  wire        free_clk,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        core_rst_n,
    input  wire        gate_open,
    output wire        wake,
    output wire        core_seen_running,

    input  wire [15:0] cfg_awaddr,
    input  wire        cfg_awvalid,
    output wire        cfg_awready,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    input  wire        cfg_wvalid,
    output wire        cfg_wready,
    output wire [1:0]  cfg_bresp,
    output reg         cfg_bvalid,
    input  wire        cfg_bready,
    input  wire [15:0] cfg_araddr,
    input  wire        cfg_arvalid,
    output wire        cfg_arready,
    output reg  [31:0] cfg_rdata,
    output wire [1:0]  cfg_rresp,
    output reg         cfg_rvalid,
    input  wire        cfg_rready,
    output reg         cfg_irq,

    output reg         req,
    output reg         req_write,
    output wire [15:0] req_address,
    output reg  [31:0] req_wdata,
    output reg  [3:0]  req_strb,
    input  wire        ack,
    input  wire [31:0] ack_rdata,
    input  wire        ack_error,
    input  wire        irq_pending
);

    wire core_running;

    edisto_sync2 u_core_reset_sync (
        .clk(free_clk),
        .d(core_rst_n),
        .q(core_running)
    );

    reg        write_address_full;
    reg        write_data_full;
    reg        read_address_full;
    reg        write_refused;
    reg        read_refused;
    reg        response_error;
    reg [15:0] write_address;
    reg [15:0] read_address;

    // The readies take the domain reset as a plain level, so that they are
    // already high in the first cycle after the reset is released. They also
    // wait for the root gate, which a valid on the port opens one cycle ahead.
    assign core_seen_running = core_running & rst_n;
    wire accepting = core_seen_running & gate_open;

    assign cfg_awready = !write_address_full & accepting;
    assign cfg_wready = !write_data_full & accepting;
    assign cfg_arready = !read_address_full & accepting;
    assign cfg_bresp = {response_error, 1'b0};
    assign cfg_rresp = {response_error, 1'b0};

    wire write_address_taken = cfg_awvalid & cfg_awready;
    wire write_data_taken = cfg_wvalid & cfg_wready;
    wire read_address_taken = cfg_arvalid & cfg_arready;

    // Transfer start
    wire engine_free = !(req || ack || cfg_bvalid || cfg_rvalid);
    wire write_start = engine_free & write_address_full & write_data_full;
    wire read_start = engine_free & read_address_full & !write_start;
    wire write_refuse = write_start & (write_refused | !core_running);
    wire read_refuse = read_start & (read_refused | !core_running);
    wire request_done = req & (ack | !core_running);
    wire write_done = write_refuse | (request_done & req_write);
    wire read_done = read_refuse | (request_done & !req_write);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
            read_address_full <= 1'b0;
            write_refused <= 1'b0;
            read_refused <= 1'b0;
            req <= 1'b0;
            req_write <= 1'b0;
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
            response_error <= 1'b0;
        end else begin
            if (write_address_taken) begin
                write_address_full <= 1'b1;
            end else if (write_done) begin
                write_address_full <= 1'b0;
            end

            if (write_data_taken) begin
                write_data_full <= 1'b1;
            end else if (write_done) begin
                write_data_full <= 1'b0;
            end

            if (read_address_taken) begin
                read_address_full <= 1'b1;
            end else if (read_done) begin
                read_address_full <= 1'b0;
            end

            // A buffered transfer that the core reset may have missed is
            // answered without reaching the core.
            if (write_done) begin
                write_refused <= 1'b0;
            end else if ((write_address_full | write_data_full) & !core_running) begin
                write_refused <= 1'b1;
            end

            if (read_done) begin
                read_refused <= 1'b0;
            end else if (read_address_full & !core_running) begin
                read_refused <= 1'b1;
            end

            if ((write_start & !write_refuse) | (read_start & !read_refuse)) begin
                req <= 1'b1;
                req_write <= write_start;
            end else if (request_done) begin
                req <= 1'b0;
            end

            if (write_done | read_done) begin
                response_error <= write_refuse | read_refuse | !core_running | ack_error;
            end

            if (write_done) begin
                cfg_bvalid <= 1'b1;
            end else if (cfg_bready) begin
                cfg_bvalid <= 1'b0;
            end

            if (read_done) begin
                cfg_rvalid <= 1'b1;
            end else if (cfg_rready) begin
                cfg_rvalid <= 1'b0;
            end
        end
    end

    // The interrupt follows the registers on the free clock, so that a closed
    // root gate does not delay it.
    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_irq <= 1'b0;
        end else begin
            cfg_irq <= irq_pending;
        end
    end

    assign req_address = req_write ? write_address : read_address;

    // Root gate wake
    assign wake = cfg_awvalid | cfg_wvalid | cfg_arvalid | write_address_full | write_data_full
                | read_address_full | write_refused | read_refused | req | ack | cfg_bvalid | cfg_rvalid;

    // Channel buffers
    wire write_address_load = !write_address_full & cfg_awvalid;
    wire write_data_load = !write_data_full & cfg_wvalid;
    wire read_address_load = !read_address_full & cfg_arvalid;
    wire write_address_clk;
    wire write_data_clk;
    wire read_address_clk;
    wire read_data_clk;

    edisto_clock_gate u_write_address_gate (
        .clk(clk),
        .enable(write_address_load),
        .test_enable(scan_en),
        .gated_clk(write_address_clk)
    );

    edisto_clock_gate u_write_data_gate (
        .clk(clk),
        .enable(write_data_load),
        .test_enable(scan_en),
        .gated_clk(write_data_clk)
    );

    edisto_clock_gate u_read_address_gate (
        .clk(clk),
        .enable(read_address_load),
        .test_enable(scan_en),
        .gated_clk(read_address_clk)
    );

    edisto_clock_gate u_read_data_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_data_clk)
    );

    always @(posedge write_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 16'd0;
        end else begin
            write_address <= cfg_awaddr;
        end
    end

    always @(posedge write_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_wdata <= 32'd0;
            req_strb <= 4'd0;
        end else begin
            req_wdata <= cfg_wdata;
            req_strb <= cfg_wstrb;
        end
    end

    always @(posedge read_address_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 16'd0;
        end else begin
            read_address <= cfg_araddr;
        end
    end

    // A read ended by SLVERR returns zero.
    always @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= (read_refuse | !core_running) ? 32'd0 : ack_rdata;
        end
    end

endmodule
