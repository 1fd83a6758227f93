// Record queue between the feature unit, the search loader and the overlap-add.
// Every record enters a queue in raster order, and the geometry of each frame's first
// record enters a small queue of its own. A textured record hands its features to the
// loader as it enters, and a record that ends a row also closes the loader's group.
module edisto_order #(
    parameter QUEUE_DEPTH = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,

    input  wire        rec_valid,
    output wire        rec_ready,
    input  wire        rec_textured,
    input  wire [63:0] rec_features,
    input  wire        rec_first,
    input  wire        rec_row_last,
    input  wire        rec_frame_last,
    input  wire [8:0]  rec_width,
    input  wire [7:0]  rec_height,
    input  wire [7:0]  rec_limit,

    output wire        load_valid,
    input  wire        load_ready,
    output wire        load_textured,
    output wire        load_close,
    output wire [63:0] load_vector,
    output wire        queue_full,

    output wire        ord_valid,
    input  wire        ord_ready,
    output wire        ord_textured,
    output wire        ord_first,
    output wire        ord_row_last,
    output wire        ord_frame_last,
    output wire [8:0]  ord_width,
    output wire [7:0]  ord_height,
    output wire [7:0]  ord_limit,

    output wire        load_wake,
    output wire        record_wake,
    output wire        idle
);

    // The depth must be a power of two and at least 16.
    localparam POINTER_BITS = $clog2(QUEUE_DEPTH);
    localparam GROUPS = QUEUE_DEPTH / 8;

    // Queue state
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   count;
    reg                    geometry_write;
    reg                    geometry_read;
    reg [1:0]              geometry_count;
    reg                    request_valid;
    reg                    request_textured;
    reg                    request_close;

    // Acceptance
    // A record that needs the loader waits until the previous request has gone, and a
    // first record waits for room in the geometry queue.
    wire needs_load = rec_textured | rec_row_last;
    wire full = (count == QUEUE_DEPTH[POINTER_BITS:0]);
    wire accept = ~full & (~needs_load | ~request_valid) & (~rec_first | (geometry_count != 2'd2));
    wire push = enable & rec_valid & accept;
    wire pop = enable & ord_valid & ord_ready;
    wire push_geometry = push & rec_first;
    wire pop_geometry = pop & ord_first;

    assign rec_ready = ~enable | accept;

    // Record entries
    // Eight entries share a clock gate, which opens only for the group being written.
    wire [3:0] entry [0:QUEUE_DEPTH-1];
    genvar     group;
    genvar     place;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            localparam [POINTER_BITS-4:0] GROUP_INDEX = group;
            wire      group_clk;
            reg [3:0] held [0:7];
            integer   slot;

            edisto_clock_gate u_group_gate (
                .clk(clk),
                .enable(push & (write_pointer[POINTER_BITS-1:3] == GROUP_INDEX)),
                .test_enable(scan_en),
                .gated_clk(group_clk)
            );

            always @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    for (slot = 0; slot < 8; slot = slot + 1) begin
                        held[slot] <= 4'd0;
                    end
                end else begin
                    held[write_pointer[2:0]] <= {rec_frame_last, rec_row_last, rec_first, rec_textured};
                end
            end

            for (place = 0; place < 8; place = place + 1) begin : g_place
                assign entry[8*group + place] = held[place];
            end
        end
    endgenerate

    // Geometry entries
    wire [24:0] geometry [0:1];
    genvar      side;

    generate
        for (side = 0; side < 2; side = side + 1) begin : g_geometry
            localparam SIDE = side;
            wire       geometry_clk;
            reg [24:0] held;

            edisto_clock_gate u_geometry_gate (
                .clk(clk),
                .enable(push_geometry & (geometry_write == SIDE[0])),
                .test_enable(scan_en),
                .gated_clk(geometry_clk)
            );

            always @(posedge geometry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    held <= 25'd0;
                end else begin
                    held <= {rec_limit, rec_height, rec_width};
                end
            end

            assign geometry[side] = held;
        end
    endgenerate

    // Pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
            geometry_write <= 1'b0;
            geometry_read <= 1'b0;
            geometry_count <= 2'd0;
        end else if (!enable) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
            geometry_write <= 1'b0;
            geometry_read <= 1'b0;
            geometry_count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push & ~pop) begin
                count <= count + 1'b1;
            end else if (pop & ~push) begin
                count <= count - 1'b1;
            end
            if (push_geometry) begin
                geometry_write <= ~geometry_write;
            end
            if (pop_geometry) begin
                geometry_read <= ~geometry_read;
            end
            geometry_count <= geometry_count + {1'b0, push_geometry} - {1'b0, pop_geometry};
        end
    end

    // Loader request
    wire request_clk;
    reg [63:0] request_vector;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_textured <= 1'b0;
            request_close <= 1'b0;
        end else if (!enable) begin
            request_valid <= 1'b0;
        end else if (push & needs_load) begin
            request_valid <= 1'b1;
            request_textured <= rec_textured;
            request_close <= rec_row_last;
        end else if (load_ready) begin
            request_valid <= 1'b0;
        end
    end

    edisto_clock_gate u_request_gate (
        .clk(clk),
        .enable(push & rec_textured),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_vector <= 64'd0;
        end else begin
            request_vector <= rec_features;
        end
    end

    assign load_valid = request_valid;
    assign load_textured = request_textured;
    assign load_close = request_close;
    assign load_vector = request_vector;
    assign queue_full = full;

    // Head of the queue
    // The head record has a register of its own, so that the overlap-add sees it without
    // the queue's 32-way multiplexer. A push into a queue that is empty after the same edge
    // goes straight to the head.
    reg  [3:0]              head;
    wire [POINTER_BITS-1:0] next_pointer = read_pointer + 1'b1;
    wire                    head_bypass = push & ((count == {(POINTER_BITS + 1){1'b0}})
                                                  | (pop & (count == {{POINTER_BITS{1'b0}}, 1'b1})));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 4'd0;
        end else if (head_bypass) begin
            head <= {rec_frame_last, rec_row_last, rec_first, rec_textured};
        end else if (pop) begin
            head <= entry[next_pointer];
        end
    end

    // Overlap-add stream
    wire [24:0] head_geometry = geometry[geometry_read];

    assign ord_valid = (count != {(POINTER_BITS + 1){1'b0}});
    assign ord_textured = head[0];
    assign ord_first = head[1];
    assign ord_row_last = head[2];
    assign ord_frame_last = head[3];
    assign ord_width = head_geometry[8:0];
    assign ord_height = head_geometry[16:9];
    assign ord_limit = head_geometry[24:17];

    assign idle = ~ord_valid & ~request_valid;

    // Wakes of the units downstream, a cycle ahead of a request or a record
    assign load_wake = (push & needs_load) | request_valid | full;
    assign record_wake = push | ord_valid;

endmodule
