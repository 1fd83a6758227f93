// Configuration registers and table port, core clock domain
//
// The AXI4-Lite slave hands us one access at a time over a four-phase req/ack
// handshake. A register access completes in the cycle that sees req, a table
// access goes out as a one-cycle tbl_valid pulse to the SRAM owner, and reads
// wait five cycles for the wrapper's read-data register. After our own reset
// we serve a request only once req has been seen low, so a request that was
// outstanding across the reset is answered with an error and has no effect.
module edisto_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         req,
    input  wire         req_write,
    input  wire [15:0]  req_address,
    input  wire [31:0]  req_wdata,
    input  wire [3:0]   req_strb,
    output reg          ack,
    output reg  [31:0]  ack_rdata,
    output reg          ack_error,
    output wire         irq_pending,
    output wire         enable_wake,
    output wire         table_wake,

    output wire         enable,
    output wire [8:0]   width,
    output wire [7:0]   height,
    output wire [10:0]  threshold,
    output wire [7:0]   detail_limit,
    input  wire         idle,
    input  wire         frame_done,
    input  wire         frame_error,
    input  wire         pixel_dropped,
    input  wire         detail_clamped,

    output reg          tbl_mode,
    output reg          tbl_valid,
    output wire         tbl_write,
    output wire [2:0]   tbl_target,
    output wire [9:0]   tbl_word,
    output wire         tbl_upper,
    output wire [31:0]  tbl_wdata,
    output wire [3:0]   tbl_strb,
    input  wire [63:0]  proj_rdata,
    input  wire [63:0]  dict_rdata,
    input  wire [255:0] bank_rdata
);

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_TABLE = 2'd1;
    localparam [1:0] STATE_ACKED = 2'd2;

    localparam [2:0] INDEX_CTRL        = 3'd0;
    localparam [2:0] INDEX_STATUS      = 3'd1;
    localparam [2:0] INDEX_WIDTH       = 3'd2;
    localparam [2:0] INDEX_HEIGHT      = 3'd3;
    localparam [2:0] INDEX_THRESHOLD   = 3'd4;
    localparam [2:0] INDEX_FRAME_COUNT = 3'd5;
    localparam [2:0] INDEX_ID          = 3'd6;
    localparam [2:0] INDEX_DETAIL_LIMIT = 3'd7;

    localparam [31:0] BLOCK_ID = 32'h4553_5231;

    reg  [1:0]  state;
    reg  [2:0]  read_delay;
    reg         table_read_done;
    reg         armed;

    reg         ctrl_enable;
    reg         ctrl_irq_done;
    reg         ctrl_irq_error;
    reg         status_done;
    reg         status_error;
    reg         status_dropped;
    reg         status_limited;
    reg  [8:0]  width_value;
    reg  [7:0]  height_value;
    reg  [10:0] threshold_value;
    reg  [15:0] frame_count;

    // Address decode
    wire [2:0] index = req_address[4:2];
    wire aligned = req_address[1:0] == 2'b00;
    wire in_registers = req_address[15:5] == 11'd0;
    wire in_projection = req_address[15:9] == 7'b0001_000;
    wire in_dictionary = req_address[15:11] == 5'b00100;
    wire in_banks = req_address[15];
    wire in_tables = in_projection | in_dictionary | in_banks;

    assign tbl_target = in_banks ? {1'b0, req_address[14:13]} + 3'd2 : {2'b00, in_dictionary};
    assign tbl_word = in_banks ? req_address[12:3] : in_dictionary ? {2'b00, req_address[10:3]} : {4'b0000, req_address[8:3]};
    assign tbl_upper = req_address[2];
    assign tbl_write = req_write;
    assign tbl_wdata = req_wdata;
    assign tbl_strb = req_strb;

    // Access start
    wire start = state == STATE_IDLE && req;
    wire accept = start && armed && aligned;
    wire register_access = accept && in_registers;
    wire table_access = accept && in_tables && tbl_mode;
    wire access_error = !(register_access || table_access);
    wire register_write = register_access && req_write;
    // The response mux takes its select from a flop, so that the select's
    // long wire to the table read data starts at a register.
    wire table_read_next = state == STATE_TABLE && read_delay == 3'd3;

    wire write_ctrl = register_write && index == INDEX_CTRL && req_strb[0];
    wire write_status = register_write && index == INDEX_STATUS && req_strb[0];
    wire write_width = register_write && index == INDEX_WIDTH;
    wire write_height = register_write && index == INDEX_HEIGHT;
    wire write_threshold = register_write && index == INDEX_THRESHOLD;
    wire write_limit = register_write && index == INDEX_DETAIL_LIMIT && req_strb[0];

    // Control gate
    // Every register of this block waits for a request, a frame event or a
    // change of table mode. An unarmed handshake also opens the gate, which
    // gives the registers with a nonzero reset value an edge in reset too.
    wire enable_next = write_ctrl ? req_wdata[0] : ctrl_enable;
    wire mode_next = !ctrl_enable & !enable_next & idle;
    wire control_active = req | ack | !armed | (state != STATE_IDLE) | tbl_valid
                        | frame_done | frame_error | pixel_dropped | detail_clamped
                        | (tbl_mode != mode_next);
    wire control_clk;

    edisto_clock_gate u_control_gate (
        .clk(clk),
        .enable(control_active),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    // Unit gate wakes
    assign enable_wake = enable_next != ctrl_enable;
    assign table_wake = table_access | tbl_valid | (state == STATE_TABLE) | (tbl_mode != mode_next);

    // Handshake
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            read_delay <= 3'd0;
            table_read_done <= 1'b0;
            armed <= 1'b0;
            ack <= 1'b0;
            ack_error <= 1'b0;
            tbl_valid <= 1'b0;
        end else begin
            tbl_valid <= table_access;
            table_read_done <= table_read_next;
            case (state)
                STATE_IDLE: begin
                    if (!req) begin
                        armed <= 1'b1;
                    end else if (table_access && !req_write) begin
                        armed <= 1'b0;
                        read_delay <= 3'd0;
                        state <= STATE_TABLE;
                    end else begin
                        armed <= 1'b0;
                        ack <= 1'b1;
                        ack_error <= access_error;
                        state <= STATE_ACKED;
                    end
                end
                STATE_TABLE: begin
                    read_delay <= read_delay + 3'd1;
                    if (!req) begin
                        armed <= 1'b1;
                    end
                    // A request dropped during the read belongs to a slave
                    // that was reset, so no acknowledge is given for it.
                    if (table_read_done) begin
                        if (armed || !req) begin
                            state <= STATE_IDLE;
                        end else begin
                            ack <= 1'b1;
                            ack_error <= 1'b0;
                            state <= STATE_ACKED;
                        end
                    end
                end
                default: begin
                    if (!req) begin
                        ack <= 1'b0;
                        armed <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Control and status
    wire clear_done = write_status && req_wdata[1];
    wire clear_error = write_status && req_wdata[2];
    wire clear_dropped = write_status && req_wdata[3];
    wire clear_limited = write_status && req_wdata[4];

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            ctrl_irq_done <= 1'b0;
            ctrl_irq_error <= 1'b0;
            status_done <= 1'b0;
            status_error <= 1'b0;
            status_dropped <= 1'b0;
            status_limited <= 1'b0;
            tbl_mode <= 1'b0;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= req_wdata[0];
                ctrl_irq_done <= req_wdata[1];
                ctrl_irq_error <= req_wdata[2];
            end
            status_done <= frame_done | (status_done & !clear_done);
            status_error <= frame_error | (status_error & !clear_error);
            status_dropped <= pixel_dropped | (status_dropped & !clear_dropped);
            status_limited <= detail_clamped | (status_limited & !clear_limited);
            // Table mode drops with the write that sets ENABLE and rises
            // only a cycle after ENABLE has fallen, once the units have
            // seen it low and report idle.
            tbl_mode <= mode_next;
        end
    end

    assign enable = ctrl_enable;
    assign irq_pending = (status_done & ctrl_irq_done) | ((status_error | status_dropped) & ctrl_irq_error);

    // Geometry writes, clamped after the strobes merge
    wire [8:0] width_merged;
    assign width_merged[7:0] = req_strb[0] ? req_wdata[7:0] : width_value[7:0];
    assign width_merged[8] = req_strb[1] ? req_wdata[8] : width_value[8];
    wire [8:0] width_next = width_merged > 9'd320 ? 9'd320 : width_merged < 9'd2 ? 9'd2 : width_merged;

    wire [7:0] height_merged = req_strb[0] ? req_wdata[7:0] : height_value;
    wire [7:0] height_next = height_merged > 8'd240 ? 8'd240 : height_merged < 8'd2 ? 8'd2 : height_merged;

    wire [10:0] threshold_next;
    assign threshold_next[7:0] = req_strb[0] ? req_wdata[7:0] : threshold_value[7:0];
    assign threshold_next[10:8] = req_strb[1] ? req_wdata[10:8] : threshold_value[10:8];

    wire [7:0] limit_next = req_wdata[7:0] > 8'd128 ? 8'd128 : req_wdata[7:0];

    wire threshold_clk;
    wire count_clk;
    wire limit_clk;

    edisto_clock_gate u_threshold_gate (
        .clk(clk),
        .enable(write_threshold),
        .test_enable(scan_en),
        .gated_clk(threshold_clk)
    );

    edisto_clock_gate u_count_gate (
        .clk(clk),
        .enable(frame_done),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    edisto_clock_gate u_limit_gate (
        .clk(clk),
        .enable(write_limit),
        .test_enable(scan_en),
        .gated_clk(limit_clk)
    );

    // WIDTH and HEIGHT keep plain enables behind the control gate. A bank
    // behind a gate of its own, with a nonzero reset value, only takes that
    // value on a reset edge in a two-state simulator, and the reset can be low
    // from time zero there.
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            width_value <= 9'd320;
            height_value <= 8'd240;
        end else begin
            if (write_width) begin
                width_value <= width_next;
            end
            if (write_height) begin
                height_value <= height_next;
            end
        end
    end

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_value <= 11'd0;
        end else begin
            threshold_value <= threshold_next;
        end
    end

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else begin
            frame_count <= frame_count + 16'd1;
        end
    end

    // DETAIL_LIMIT is held with bit 7 inverted, so that its reset value of 128
    // is all zeros. Behind a gate of its own the register sees no clock edge
    // while the reset is low from time zero, and a two-state simulator would
    // leave a set bit clear.
    reg [7:0] limit_code;

    always @(posedge limit_clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_code <= 8'd0;
        end else begin
            limit_code <= limit_next ^ 8'h80;
        end
    end

    wire [7:0] limit_value = limit_code ^ 8'h80;

    assign width = width_value;
    assign height = height_value;
    assign threshold = threshold_value;
    assign detail_limit = limit_value;

    // Read data
    reg [31:0] register_value;

    always @(*) begin
        case (index)
            INDEX_CTRL:        register_value = {29'd0, ctrl_irq_error, ctrl_irq_done, ctrl_enable};
            INDEX_STATUS:      register_value = {27'd0, status_limited, status_dropped, status_error, status_done, !idle};
            INDEX_WIDTH:       register_value = {23'd0, width_value};
            INDEX_HEIGHT:      register_value = {24'd0, height_value};
            INDEX_THRESHOLD:   register_value = {21'd0, threshold_value};
            INDEX_FRAME_COUNT: register_value = {16'd0, frame_count};
            INDEX_ID:          register_value = BLOCK_ID;
            default:           register_value = {24'd0, limit_value};
        endcase
    end

    // Table read select
    // Copied from the request as a table read starts, so that the read-data multiplexer five
    // cycles later hangs on core registers and not on the request from the AXI domain.
    reg [2:0] read_target;
    reg       read_upper;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_target <= 3'd0;
            read_upper <= 1'b0;
        end else if (table_access) begin
            read_target <= tbl_target;
            read_upper <= tbl_upper;
        end
    end

    reg [63:0] table_value;

    always @(*) begin
        case (read_target)
            3'd0:    table_value = proj_rdata;
            3'd1:    table_value = dict_rdata;
            3'd2:    table_value = bank_rdata[63:0];
            3'd3:    table_value = bank_rdata[127:64];
            3'd4:    table_value = bank_rdata[191:128];
            default: table_value = bank_rdata[255:192];
        endcase
    end

    wire [31:0] table_half = read_upper ? table_value[63:32] : table_value[31:0];
    wire response_load = (start || table_read_done) && !req_write;
    wire [31:0] response_next = table_read_done ? table_half : register_access ? register_value : 32'd0;
    wire response_clk;

    edisto_clock_gate u_response_gate (
        .clk(clk),
        .enable(response_load),
        .test_enable(scan_en),
        .gated_clk(response_clk)
    );

    always @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_rdata <= 32'd0;
        end else begin
            ack_rdata <= response_next;
        end
    end

endmodule
