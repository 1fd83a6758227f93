// Regression. For every textured patch of a group we form the 4x4 high-resolution patch from the
// coefficients of its winning anchor. At grp_start we copy the winning indices, then read both
// coefficient banks every other cycle, because a bank read takes two cycles. Bank b holds patch
// columns 2b and 2b + 1: column c of anchor a, patch row r lies in bank c / 2 at word
// 8a + 2r + (c mod 2). One read of both banks gives columns h and 2 + h of a row, so a row takes
// two reads (h = 0, then 1), four cycles, and a patch 16. Each slice multiplies its word by the
// lane's features and rounds the sum. The samples of the first read wait in a staging register,
// and each patch row enters a buffer of LANES patches, which the overlap-add takes in order, once
// its second read completes it.
module edisto_regress #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  enable,

    // group from the search
    input  wire                  grp_start,
    input  wire [2:0]            grp_count,
    input  wire [LANES*8-1:0]    grp_index,
    input  wire [LANES*64-1:0]   grp_features,
    output reg                   grp_release,
    output wire                  patch_busy,
    output reg                   first_matrix_read,

    // patch stream
    output wire                  patch_valid,
    input  wire                  patch_ready,
    output reg  [239:0]          patch_samples,

    // table port
    input  wire                  tbl_mode,
    input  wire                  tbl_valid,
    input  wire                  tbl_write,
    input  wire [2:0]            tbl_target,
    input  wire [9:0]            tbl_word,
    input  wire                  tbl_upper,
    input  wire [31:0]           tbl_wdata,
    input  wire [3:0]            tbl_strb,
    output wire [255:0]          bank_rdata,

    output wire                  idle
);

    // group capture
    wire               capture = enable & grp_start;
    wire               index_clk;
    reg [LANES*8-1:0]  indices;
    reg [2:0]          group_count;
    reg                group_active;

    edisto_clock_gate u_index_gate (
        .clk(clk),
        .enable(capture),
        .test_enable(scan_en),
        .gated_clk(index_clk)
    );

    always @(posedge index_clk or negedge rst_n)
        if (!rst_n)
            indices <= {LANES*8{1'b0}};
        else
            indices <= grp_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            group_count <= 3'd0;
        else if (capture)
            group_count <= grp_count;

    // matrix read sequence
    // A bank takes a read every other cycle, so a half row is asked for only while
    // the address stage is empty.
    reg       running;
    reg [2:0] lane;
    reg [1:0] row;
    reg       half;
    reg [7:0] lane_index;
    reg       address_valid;
    integer   j;
    integer   k;
    integer   m;

    wire       matrix_read = running & enable & ~address_valid;
    wire        last_read = (lane == group_count - 3'd1) & (row == 2'd3) & half;
    wire [10:0] matrix_address = {lane_index, row, half};

    always @* begin
        lane_index = indices[7:0];
        for (j = 1; j < LANES; j = j + 1)
            if (lane == j[2:0])
                lane_index = indices[8*j +: 8];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running <= 1'b0;
            lane <= 3'd0;
            row <= 2'd0;
            half <= 1'b0;
        end else if (!enable) begin
            running <= 1'b0;
            lane <= 3'd0;
            row <= 2'd0;
            half <= 1'b0;
        end else if (capture) begin
            running <= 1'b1;
            lane <= 3'd0;
            row <= 2'd0;
            half <= 1'b0;
        end else if (matrix_read) begin
            half <= ~half;
            if (half)
                row <= row + 2'd1;
            if (half & (row == 2'd3))
                lane <= lane + 3'd1;
            if (last_read)
                running <= 1'b0;
        end

    // stage tags
    // A read spends two cycles in its bank, the macro stage and the data stage,
    // and the wrapper captures the word at the end of the data stage.
    reg [2:0] address_lane;
    reg [1:0] address_row;
    reg       address_half;
    reg       address_last;
    reg       macro_valid;
    reg [2:0] macro_lane;
    reg [1:0] macro_row;
    reg       macro_half;
    reg       macro_last;
    reg       data_valid;
    reg [2:0] data_lane;
    reg [1:0] data_row;
    reg       data_half;
    reg       data_last;
    reg       coefficient_valid;
    reg [2:0] coefficient_lane;
    reg [1:0] coefficient_row;
    reg       coefficient_half;
    reg       coefficient_last;
    reg       product_valid;
    reg [2:0] product_lane;
    reg [1:0] product_row;
    reg       product_half;
    reg       sample_valid;
    reg [2:0] sample_lane;
    reg [1:0] sample_row;
    reg       sample_half;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_lane <= 3'd0;
            address_row <= 2'd0;
            address_half <= 1'b0;
            address_last <= 1'b0;
            macro_valid <= 1'b0;
            macro_lane <= 3'd0;
            macro_row <= 2'd0;
            macro_half <= 1'b0;
            macro_last <= 1'b0;
            data_valid <= 1'b0;
            data_lane <= 3'd0;
            data_row <= 2'd0;
            data_half <= 1'b0;
            data_last <= 1'b0;
            coefficient_valid <= 1'b0;
            coefficient_lane <= 3'd0;
            coefficient_row <= 2'd0;
            coefficient_half <= 1'b0;
            coefficient_last <= 1'b0;
            product_valid <= 1'b0;
            product_lane <= 3'd0;
            product_row <= 2'd0;
            product_half <= 1'b0;
            sample_valid <= 1'b0;
            sample_lane <= 3'd0;
            sample_row <= 2'd0;
            sample_half <= 1'b0;
            first_matrix_read <= 1'b0;
            grp_release <= 1'b0;
        end else begin
            address_valid <= matrix_read;
            address_lane <= lane;
            address_row <= row;
            address_half <= half;
            address_last <= last_read;
            macro_valid <= address_valid & enable;
            macro_lane <= address_lane;
            macro_row <= address_row;
            macro_half <= address_half;
            macro_last <= address_last;
            data_valid <= macro_valid & enable;
            data_lane <= macro_lane;
            data_row <= macro_row;
            data_half <= macro_half;
            data_last <= macro_last;
            coefficient_valid <= data_valid & enable;
            coefficient_lane <= data_lane;
            coefficient_row <= data_row;
            coefficient_half <= data_half;
            coefficient_last <= data_last;
            product_valid <= coefficient_valid & enable;
            product_lane <= coefficient_lane;
            product_row <= coefficient_row;
            product_half <= coefficient_half;
            sample_valid <= product_valid & enable;
            sample_lane <= product_lane;
            sample_row <= product_row;
            sample_half <= product_half;
            first_matrix_read <= matrix_read & (lane == 3'd0) & (row == 2'd0) & ~half;
            grp_release <= coefficient_valid & coefficient_last & enable;
        end

    // features of the lane, registered as its first coefficients leave the banks
    reg  [63:0] selected_features;
    reg  [63:0] lane_features;
    wire        features_load = data_valid & (data_row == 2'd0) & ~data_half & enable;
    wire        features_clk;

    always @* begin
        selected_features = grp_features[63:0];
        for (k = 1; k < LANES; k = k + 1)
            if (data_lane == k[2:0])
                selected_features = grp_features[64*k +: 64];
    end

    edisto_clock_gate u_features_gate (
        .clk(clk),
        .enable(features_load),
        .test_enable(scan_en),
        .gated_clk(features_clk)
    );

    always @(posedge features_clk or negedge rst_n)
        if (!rst_n)
            lane_features <= 64'd0;
        else
            lane_features <= selected_features;

    // slices and banks
    // Slice b reads bank b, which holds columns 2b and 2b + 1. A table access to column c
    // (tbl_target c + 2) goes to bank c / 2 at word {tbl_word, c mod 2}, so the table
    // address map is unchanged. A table read returns the bank's word in both of its
    // columns' places of bank_rdata.
    wire [1:0]   table_select;
    wire [10:0]  table_address = {tbl_word, tbl_target[0]};
    wire [1:0]   bank_enable;
    wire [1:0]   bank_write;
    wire [21:0]  bank_address;
    wire [127:0] bank_write_data;
    wire [127:0] bank_bit_mask;
    wire [127:0] bank_data;
    wire [29:0]  slice_samples;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : slice
            assign table_select[c] = tbl_mode & tbl_valid & (tbl_target[2:1] == c + 1);

            edisto_regress_slice u_slice (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .matrix_read(matrix_read),
                .matrix_address(matrix_address),
                .coefficient_valid(coefficient_valid),
                .coefficients(bank_data[64*c +: 64]),
                .features(lane_features),
                .tbl_mode(tbl_mode),
                .table_select(table_select[c]),
                .tbl_write(tbl_write),
                .tbl_address(table_address),
                .tbl_upper(tbl_upper),
                .tbl_wdata(tbl_wdata),
                .tbl_strb(tbl_strb),
                .bank_enable(bank_enable[c]),
                .bank_write(bank_write[c]),
                .bank_address(bank_address[11*c +: 11]),
                .bank_write_data(bank_write_data[64*c +: 64]),
                .bank_bit_mask(bank_bit_mask[64*c +: 64]),
                .sample(slice_samples[15*c +: 15])
            );
        end
    endgenerate

    edisto_sram_2048x64 u_bank0_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[10:0]),
        .write_data(bank_write_data[63:0]),
        .bit_mask(bank_bit_mask[63:0]),
        .read_data(bank_data[63:0])
    );

    edisto_sram_2048x64 u_bank1_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[21:11]),
        .write_data(bank_write_data[127:64]),
        .bit_mask(bank_bit_mask[127:64]),
        .read_data(bank_data[127:64])
    );

    assign bank_rdata = {bank_data[127:64], bank_data[127:64], bank_data[63:0], bank_data[63:0]};

    // staging register: columns 0 and 2 of a row wait here for columns 1 and 3
    wire        stage_clk;
    wire        stage_load = sample_valid & ~sample_half;
    reg  [29:0] stage_samples;

    edisto_clock_gate u_stage_gate (
        .clk(clk),
        .enable(stage_load),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n)
        if (!rst_n)
            stage_samples <= 30'd0;
        else
            stage_samples <= slice_samples;

    // a whole row, column c at bits 15c
    wire [59:0] row_samples = {slice_samples[29:15], stage_samples[29:15], slice_samples[14:0], stage_samples[14:0]};

    // patch buffer, one gated register per lane and patch row
    wire [LANES*240-1:0] patch_store;

    genvar e;
    generate
        for (e = 0; e < LANES*4; e = e + 1) begin : patch_entry
            localparam integer ENTRY_LANE = e / 4;
            localparam integer ENTRY_ROW = e % 4;

            wire       entry_clk;
            wire       entry_load = sample_valid & sample_half & (sample_lane == ENTRY_LANE[2:0])
                                    & (sample_row == ENTRY_ROW[1:0]);
            reg [59:0] entry_samples;

            edisto_clock_gate u_entry_gate (
                .clk(clk),
                .enable(entry_load),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n)
                if (!rst_n)
                    entry_samples <= 60'd0;
                else
                    entry_samples <= row_samples;

            assign patch_store[60*e +: 60] = entry_samples;
        end
    endgenerate

    // patch stream in lane order
    reg [2:0] patches_written;
    reg [2:0] read_slot;
    wire      patch_taken = patch_valid & patch_ready;

    assign patch_valid = group_active & (read_slot < patches_written);
    assign patch_busy = group_active;
    assign idle = ~group_active;

    // Each patch row has its own one-hot copy of the read slot, so that no single register
    // selects all 240 bits. A copy wraps to lane 0 when read_slot passes the last lane,
    // which is also the lane that read_slot selects then.
    reg [LANES-1:0] slot_select [0:3];
    integer         n;
    integer         w;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1)
                slot_select[n] <= {{(LANES - 1){1'b0}}, 1'b1};
        end else if (!enable | capture) begin
            for (n = 0; n < 4; n = n + 1)
                slot_select[n] <= {{(LANES - 1){1'b0}}, 1'b1};
        end else if (patch_taken) begin
            for (n = 0; n < 4; n = n + 1)
                slot_select[n] <= {slot_select[n][LANES-2:0], slot_select[n][LANES-1]};
        end

    always @* begin
        patch_samples = 240'd0;
        for (m = 0; m < LANES; m = m + 1)
            for (w = 0; w < 4; w = w + 1)
                patch_samples[60*w +: 60] = patch_samples[60*w +: 60]
                                            | (patch_store[240*m + 60*w +: 60] & {60{slot_select[w][m]}});
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            group_active <= 1'b0;
            patches_written <= 3'd0;
            read_slot <= 3'd0;
        end else if (!enable) begin
            group_active <= 1'b0;
            patches_written <= 3'd0;
            read_slot <= 3'd0;
        end else if (capture) begin
            group_active <= 1'b1;
            patches_written <= 3'd0;
            read_slot <= 3'd0;
        end else begin
            if (sample_valid & sample_half & (sample_row == 2'd3))
                patches_written <= sample_lane + 3'd1;
            if (patch_taken) begin
                read_slot <= read_slot + 3'd1;
                if (read_slot == group_count - 3'd1)
                    group_active <= 1'b0;
            end
        end

    // A new group may only arrive once the previous one has left the patch buffer.
    always @(posedge clk)
        if (capture) begin
            assert (!group_active);
            assert ((grp_count != 3'd0) && (grp_count <= LANES[2:0]));
        end

endmodule
