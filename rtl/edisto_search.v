// The anchor search runs groups of up to LANES textured patches against the dictionary.
// The loader fills one of two feature buffers while the group in the other one runs.
// A run reads anchors 0 to 255, one a cycle, and every lane correlates its own patch with
// the same anchor. The run waits before anchor 255 while the regression's patch buffer is
// occupied, and a finished buffer stays with the regression until it is released.
module edisto_search #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                enable,

    input  wire                load_valid,
    output wire                load_ready,
    input  wire [63:0]         load_vector,
    input  wire                load_textured,
    input  wire                load_close,
    input  wire                queue_full,

    output wire                grp_start,
    output wire [2:0]          grp_count,
    output wire [LANES*8-1:0]  grp_index,
    output wire [LANES*64-1:0] grp_features,
    input  wire                grp_release,
    input  wire                patch_busy,
    output wire                last_anchor_read,

    input  wire                tbl_mode,
    input  wire                tbl_valid,
    input  wire                tbl_write,
    input  wire [2:0]          tbl_target,
    input  wire [7:0]          tbl_word,
    input  wire                tbl_upper,
    input  wire [31:0]         tbl_wdata,
    input  wire [3:0]          tbl_strb,
    output wire [63:0]         dict_rdata,

    output wire                group_wake,
    output wire                idle
);

    localparam [2:0] LANE_COUNT = LANES[2:0];

    // Buffer state
    reg       collect_select;
    reg       run_select;
    reg       held_select;
    reg [2:0] fill_count [0:1];
    reg [1:0] ready_flag;
    reg [1:0] active_flag;
    reg [1:0] held_flag;

    // Loader
    // A transfer without a patch only closes the group that is being collected.
    wire [2:0] collect_count = fill_count[collect_select];
    wire       collect_open = ~ready_flag[collect_select] & ~active_flag[collect_select];
    wire       take = enable & load_valid & collect_open;
    wire       add = take & load_textured;
    wire       close = (take & (load_close | ~load_textured)) | (enable & queue_full & collect_open);
    wire [2:0] count_after = collect_count + {2'b00, add};
    wire       collect_done = (count_after == LANE_COUNT) | (close & (count_after != 3'd0));

    assign load_ready = ~enable | collect_open;

    // Run control
    // The advance register is the enable of the address gate, so every decision here is
    // taken one cycle ahead, from the address that the coming edge will load.
    reg       run_active;
    reg       first_pending;
    reg       advance;
    reg       busy_seen;
    reg [7:0] address;

    wire [7:0] next_address = first_pending ? 8'd0 : address + 8'd1;
    wire       fetch = advance & enable;
    wire       last_fetch = fetch & (next_address == 8'd255);
    wire       next_select = ~run_select;
    wire       start = enable & (~run_active | last_fetch) & ready_flag[next_select];
    wire       run_after = start | (run_active & ~last_fetch);
    wire       hold_after = busy_seen & ~start & (fetch ? (next_address == 8'd254) : (next_address == 8'd255));
    wire [2:0] run_count = fill_count[run_select];
    wire [LANES-1:0] run_lanes = ~({LANES{1'b1}} << run_count);

    // Group end
    reg       group_done;
    reg       keep_valid;
    reg       keep_select;
    reg [7:0] keep_index;

    wire finish = enable & keep_valid & (keep_index == 8'd255);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            collect_select <= 1'b0;
            run_select <= 1'b1;
            held_select <= 1'b0;
            fill_count[0] <= 3'd0;
            fill_count[1] <= 3'd0;
            ready_flag <= 2'b00;
            active_flag <= 2'b00;
            held_flag <= 2'b00;
            run_active <= 1'b0;
            first_pending <= 1'b0;
            advance <= 1'b0;
            group_done <= 1'b0;
        end else if (!enable) begin
            collect_select <= 1'b0;
            run_select <= 1'b1;
            fill_count[0] <= 3'd0;
            fill_count[1] <= 3'd0;
            ready_flag <= 2'b00;
            active_flag <= 2'b00;
            held_flag <= 2'b00;
            run_active <= 1'b0;
            first_pending <= 1'b0;
            advance <= 1'b0;
            group_done <= 1'b0;
        end else begin
            if (collect_open) begin
                fill_count[collect_select] <= count_after;
            end

            if (collect_open && collect_done) begin
                ready_flag[collect_select] <= 1'b1;
                collect_select <= ~collect_select;
            end

            if (start) begin
                ready_flag[next_select] <= 1'b0;
                active_flag[next_select] <= 1'b1;
                run_select <= next_select;
            end

            run_active <= run_after;
            first_pending <= start | (first_pending & ~fetch);
            advance <= run_after & ~hold_after;
            group_done <= finish;

            if (finish) begin
                held_flag[keep_select] <= 1'b1;
                held_select <= keep_select;
            end

            if (grp_release) begin
                active_flag[held_select] <= 1'b0;
                held_flag[held_select] <= 1'b0;
                fill_count[held_select] <= 3'd0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_seen <= 1'b0;
        end else begin
            busy_seen <= patch_busy;
        end
    end

    // Feature buffer writes
    wire [LANES-1:0] write0;
    wire [LANES-1:0] write1;

    genvar slot;
    generate
        for (slot = 0; slot < LANES; slot = slot + 1) begin : g_slot
            localparam [2:0] POSITION = slot;

            assign write0[slot] = add & ~collect_select & (fill_count[0] == POSITION);
            assign write1[slot] = add & collect_select & (fill_count[1] == POSITION);
        end
    endgenerate

    // Held buffers are never written
    always @(posedge clk) begin
        if (enable) begin
            assert (!(held_flag[0] && (|write0)));
            assert (!(held_flag[1] && (|write1)));
        end
    end

    // Dictionary inputs
    // The write word and the byte mask are stored once and fanned out to both halves
    // of DIN and BM, which halves the input registers.
    wire table_load = tbl_mode & tbl_valid & (tbl_target == 3'd1);
    wire address_clk;
    wire table_clk;

    reg             fetch_select;
    reg             read_enable;
    reg             write_enable;
    reg             fetch_valid;
    reg             last_read;
    reg [LANES-1:0] copy_enable;
    reg [31:0]      write_word;
    reg [7:0]       mask_byte;

    edisto_clock_gate u_address_gate (
        .clk(clk),
        .enable(advance | table_load),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            address <= 8'd0;
            fetch_select <= 1'b0;
        end else begin
            address <= table_load ? tbl_word : next_address;
            fetch_select <= run_select;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
            write_enable <= 1'b0;
            fetch_valid <= 1'b0;
            last_read <= 1'b0;
            copy_enable <= {LANES{1'b0}};
        end else begin
            read_enable <= fetch | table_load;
            write_enable <= table_load & tbl_write;
            fetch_valid <= fetch;
            last_read <= last_fetch;
            copy_enable <= fetch ? run_lanes : {{(LANES-1){1'b0}}, table_load};
        end
    end

    edisto_clock_gate u_table_gate (
        .clk(clk),
        .enable(table_load),
        .test_enable(scan_en),
        .gated_clk(table_clk)
    );

    always @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word <= 32'd0;
            mask_byte <= 8'd0;
        end else begin
            write_word <= tbl_wdata;
            mask_byte <= {tbl_strb & {4{tbl_upper}}, tbl_strb & {4{~tbl_upper}}};
        end
    end

    wire [63:0]          bit_mask;
    wire [LANES*64-1:0]  anchors;

    genvar byte_lane;
    generate
        for (byte_lane = 0; byte_lane < 8; byte_lane = byte_lane + 1) begin : g_mask
            assign bit_mask[8*byte_lane +: 8] = {8{mask_byte[byte_lane]}};
        end
    endgenerate

    edisto_sram_256x64 #(
        .COPIES(LANES)
    ) u_dict_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(read_enable),
        .write(write_enable),
        .address(address),
        .write_data({write_word, write_word}),
        .bit_mask(bit_mask),
        .copy_enable(copy_enable),
        .read_data(anchors)
    );

    assign dict_rdata = anchors[63:0];
    assign last_anchor_read = last_read;

    // Anchor index pipeline
    // These stages run beside the lanes so that every lane sees the index and the
    // anchor-0 flag of the score it compares.
    reg             access_valid;
    reg             access_select;
    reg [LANES-1:0] access_lanes;
    reg [7:0]       access_index;
    reg             multiply_valid;
    reg             multiply_select;
    reg [7:0]       multiply_index;
    reg             sum_valid;
    reg             sum_select;
    reg [7:0]       sum_index;
    reg             keep_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_lanes <= {LANES{1'b0}};
            multiply_valid <= 1'b0;
            sum_valid <= 1'b0;
            keep_valid <= 1'b0;
        end else begin
            access_valid <= fetch_valid & enable;
            access_lanes <= copy_enable & {LANES{fetch_valid & enable}};
            multiply_valid <= access_valid & enable;
            sum_valid <= multiply_valid & enable;
            keep_valid <= sum_valid & enable;
        end
    end

    wire access_clk;
    wire multiply_clk;
    wire sum_clk;
    wire keep_clk;

    edisto_clock_gate u_access_gate (
        .clk(clk),
        .enable(fetch_valid),
        .test_enable(scan_en),
        .gated_clk(access_clk)
    );

    always @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_select <= 1'b0;
            access_index <= 8'd0;
        end else begin
            access_select <= fetch_select;
            access_index <= address;
        end
    end

    edisto_clock_gate u_multiply_gate (
        .clk(clk),
        .enable(access_valid),
        .test_enable(scan_en),
        .gated_clk(multiply_clk)
    );

    always @(posedge multiply_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_select <= 1'b0;
            multiply_index <= 8'd0;
        end else begin
            multiply_select <= access_select;
            multiply_index <= access_index;
        end
    end

    edisto_clock_gate u_sum_gate (
        .clk(clk),
        .enable(multiply_valid),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_select <= 1'b0;
            sum_index <= 8'd0;
        end else begin
            sum_select <= multiply_select;
            sum_index <= multiply_index;
        end
    end

    edisto_clock_gate u_keep_gate (
        .clk(clk),
        .enable(sum_valid),
        .test_enable(scan_en),
        .gated_clk(keep_clk)
    );

    always @(posedge keep_clk or negedge rst_n) begin
        if (!rst_n) begin
            keep_select <= 1'b0;
            keep_index <= 8'd0;
            keep_first <= 1'b0;
        end else begin
            keep_select <= sum_select;
            keep_index <= sum_index;
            keep_first <= (sum_index == 8'd0);
        end
    end

    // Lanes
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            edisto_search_lane u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .enable(enable),
                .access_valid(access_lanes[lane]),
                .access_select(access_select),
                .write0(write0[lane]),
                .write1(write1[lane]),
                .load_vector(load_vector),
                .held_load(finish),
                .held_next(keep_select),
                .held_features(grp_features[64*lane +: 64]),
                .anchor(anchors[64*lane +: 64]),
                .keep_first(keep_first),
                .keep_index(keep_index),
                .best_index(grp_index[8*lane +: 8])
            );
        end
    endgenerate

    // Regression side
    assign grp_start = group_done;
    assign group_wake = finish | group_done;
    assign grp_count = fill_count[held_select];

    assign idle = ~(|ready_flag) & ~(|active_flag) & (collect_count == 3'd0);

endmodule
