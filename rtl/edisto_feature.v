// Gradients, flat flag and projection of each window.
// The window stage keeps the gradients and the activity of each window, and the flat flag
// is registered from it a cycle before the projection's gradient registers would load. A
// flat patch thus leaves as a record a cycle after it arrives and never clocks those
// registers or the multipliers. A textured patch reads the eight projection words, one
// feature a cycle, through eight multipliers, registered sums of product pairs and an
// adder tree.
module edisto_feature (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,

    input  wire        win_valid,
    output wire        win_ready,
    input  wire [71:0] win_pixels,
    input  wire        win_first,
    input  wire        win_row_last,
    input  wire        win_frame_last,
    input  wire [8:0]  win_width,
    input  wire [7:0]  win_height,
    input  wire [10:0] win_threshold,
    input  wire [7:0]  win_limit,

    output wire        rec_valid,
    input  wire        rec_ready,
    output wire        rec_textured,
    output wire [63:0] rec_features,
    output wire        rec_first,
    output wire        rec_row_last,
    output wire        rec_frame_last,
    output wire [8:0]  rec_width,
    output wire [7:0]  rec_height,
    output wire [7:0]  rec_limit,

    input  wire        tbl_mode,
    input  wire        tbl_valid,
    input  wire        tbl_write,
    input  wire [2:0]  tbl_target,
    input  wire [5:0]  tbl_word,
    input  wire        tbl_upper,
    input  wire [31:0] tbl_wdata,
    input  wire [3:0]  tbl_strb,
    output wire [63:0] proj_rdata,

    output wire        idle
);

    // Gradients of the incoming window
    wire signed [9:0] q00 = {2'b00, win_pixels[7:0]};
    wire signed [9:0] q01 = {2'b00, win_pixels[15:8]};
    wire signed [9:0] q02 = {2'b00, win_pixels[23:16]};
    wire signed [9:0] q10 = {2'b00, win_pixels[31:24]};
    wire signed [9:0] q12 = {2'b00, win_pixels[47:40]};
    wire signed [9:0] q20 = {2'b00, win_pixels[55:48]};
    wire signed [9:0] q21 = {2'b00, win_pixels[63:56]};
    wire signed [9:0] q22 = {2'b00, win_pixels[71:64]};
    wire signed [9:0] twice_center = {1'b0, win_pixels[39:32], 1'b0};

    wire signed [9:0] slope [0:7];
    assign slope[0] = q12 - q10;
    assign slope[1] = q21 - q01;
    assign slope[2] = q22 - q00;
    assign slope[3] = q20 - q02;
    assign slope[4] = q10 + q12 - twice_center;
    assign slope[5] = q01 + q21 - twice_center;
    assign slope[6] = q00 + q22 - twice_center;
    assign slope[7] = q02 + q20 - twice_center;

    // Flat flag
    // Each first-order magnitude is the difference with its bits inverted where it is
    // negative, and the four signs join the sum as carries, so no negation follows the
    // subtraction.
    wire [7:0] minuend [0:3];
    wire [7:0] subtrahend [0:3];
    wire [7:0] inverted [0:3];
    wire [3:0] negative;
    genvar     k;

    assign minuend[0] = win_pixels[47:40];
    assign subtrahend[0] = win_pixels[31:24];
    assign minuend[1] = win_pixels[63:56];
    assign subtrahend[1] = win_pixels[15:8];
    assign minuend[2] = win_pixels[71:64];
    assign subtrahend[2] = win_pixels[7:0];
    assign minuend[3] = win_pixels[55:48];
    assign subtrahend[3] = win_pixels[23:16];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_magnitude
            wire [8:0] difference = {1'b0, minuend[k]} - {1'b0, subtrahend[k]};
            assign inverted[k] = difference[7:0] ^ {8{difference[8]}};
            assign negative[k] = difference[8];
        end
    endgenerate

    wire [9:0] activity = {2'b00, inverted[0]} + {2'b00, inverted[1]} + {2'b00, inverted[2]}
                        + {2'b00, inverted[3]} + {9'd0, negative[0]} + {9'd0, negative[1]}
                        + {9'd0, negative[2]} + {9'd0, negative[3]};

    // Window stage
    // The stage takes the gradients and the activity of each window as it arrives. The flat
    // flag follows from the stage a cycle later and is registered for the gradient gate.
    reg        ready_q;
    reg        window_valid;
    reg        window_settled;
    reg        textured_q;
    reg [44:0] window_low;
    reg [44:0] window_high;
    reg        window_first;
    reg        window_row_last;
    reg        window_frame_last;

    wire window_load = enable & win_valid & ready_q;
    wire window_clk_low;
    wire window_clk_high;

    edisto_clock_gate u_window_gate_low (
        .clk(clk),
        .enable(window_load),
        .test_enable(scan_en),
        .gated_clk(window_clk_low)
    );

    edisto_clock_gate u_window_gate_high (
        .clk(clk),
        .enable(window_load),
        .test_enable(scan_en),
        .gated_clk(window_clk_high)
    );

    always @(posedge window_clk_low or negedge rst_n) begin
        if (!rst_n) begin
            window_low <= 45'd0;
        end else begin
            window_low <= {activity[4:0], slope[3], slope[2], slope[1], slope[0]};
        end
    end

    always @(posedge window_clk_high or negedge rst_n) begin
        if (!rst_n) begin
            window_high <= 45'd0;
            window_first <= 1'b0;
            window_row_last <= 1'b0;
            window_frame_last <= 1'b0;
        end else begin
            window_high <= {activity[9:5], slope[7], slope[6], slope[5], slope[4]};
            window_first <= win_first;
            window_row_last <= win_row_last;
            window_frame_last <= win_frame_last;
        end
    end

    // Frame copy
    wire        frame_clk;
    reg  [8:0]  frame_width;
    reg  [7:0]  frame_height;
    reg  [10:0] frame_threshold;
    reg  [7:0]  frame_limit;

    edisto_clock_gate u_frame_gate (
        .clk(clk),
        .enable(window_load & win_first),
        .test_enable(scan_en),
        .gated_clk(frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_width <= 9'd0;
            frame_height <= 8'd0;
            frame_threshold <= 11'd0;
            frame_limit <= 8'd0;
        end else begin
            frame_width <= win_width;
            frame_height <= win_height;
            frame_threshold <= win_threshold;
            frame_limit <= win_limit;
        end
    end

    wire [9:0] window_activity = {window_high[44:40], window_low[44:40]};
    wire       flat_now = ({1'b0, window_activity} < frame_threshold);

    // Patch control
    // A flat patch leaves at the first edge after it arrives. A textured one loads the
    // gradient registers at the second, under the registered flag.
    reg        proj_busy;
    reg        proj_done;
    reg        record_valid;
    reg        record_textured;
    reg        record_first;
    reg        record_row_last;
    reg        record_frame_last;
    reg        proj_first;
    reg        proj_row_last;
    reg        proj_frame_last;

    wire record_free = ~record_valid | rec_ready;
    wire flat_release = enable & window_valid & flat_now & ~proj_busy & record_free;
    wire texture_start = enable & window_valid & window_settled & textured_q & ~proj_busy
                       & ~(record_valid & record_textured);
    wire window_release = flat_release | texture_start;
    wire window_after = (window_valid & ~window_release) | window_load;
    wire texture_record = enable & proj_done & record_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            window_valid <= 1'b0;
            window_settled <= 1'b0;
            textured_q <= 1'b0;
        end else if (!enable) begin
            ready_q <= 1'b1;
            window_valid <= 1'b0;
            window_settled <= 1'b0;
            textured_q <= 1'b0;
        end else begin
            ready_q <= ~window_after;
            window_valid <= window_after;
            window_settled <= window_after & ~window_load;
            textured_q <= ~flat_now;
        end
    end

    // Record register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_textured <= 1'b0;
            record_first <= 1'b0;
            record_row_last <= 1'b0;
            record_frame_last <= 1'b0;
        end else if (!enable) begin
            record_valid <= 1'b0;
            record_textured <= 1'b0;
        end else if (flat_release) begin
            record_valid <= 1'b1;
            record_textured <= 1'b0;
            record_first <= window_first;
            record_row_last <= window_row_last;
            record_frame_last <= window_frame_last;
        end else if (texture_record) begin
            record_valid <= 1'b1;
            record_textured <= 1'b1;
            record_first <= proj_first;
            record_row_last <= proj_row_last;
            record_frame_last <= proj_frame_last;
        end else if (rec_ready) begin
            record_valid <= 1'b0;
            record_textured <= 1'b0;
        end
    end

    // Gradient registers
    wire signed [9:0] gradient [0:7];
    wire              gradient_clk;

    edisto_clock_gate u_gradient_gate (
        .clk(clk),
        .enable(texture_start),
        .test_enable(scan_en),
        .gated_clk(gradient_clk)
    );

    always @(posedge gradient_clk or negedge rst_n) begin
        if (!rst_n) begin
            proj_first <= 1'b0;
            proj_row_last <= 1'b0;
            proj_frame_last <= 1'b0;
        end else begin
            proj_first <= window_first;
            proj_row_last <= window_row_last;
            proj_frame_last <= window_frame_last;
        end
    end

    generate
        for (k = 0; k < 8; k = k + 4) begin : g_gradient
            wire       half_clk;
            reg [39:0] held;

            edisto_clock_gate u_half_gate (
                .clk(clk),
                .enable(texture_start),
                .test_enable(scan_en),
                .gated_clk(half_clk)
            );

            always @(posedge half_clk or negedge rst_n) begin
                if (!rst_n) begin
                    held <= 40'd0;
                end else begin
                    held <= (k == 0) ? window_low[39:0] : window_high[39:0];
                end
            end

            assign gradient[k] = held[9:0];
            assign gradient[k + 1] = held[19:10];
            assign gradient[k + 2] = held[29:20];
            assign gradient[k + 3] = held[39:30];
        end
    endgenerate

    // Projection reads
    // Words 0 to 7 are read on eight consecutive edges from the gradient load on.
    reg       reading;
    reg [2:0] read_index;
    reg       engine_read;
    reg       macro_read;
    reg       data_valid;
    reg       product_valid;
    reg [2:0] feature_count;
    reg       ram_enable;
    reg       ram_write;
    reg [5:0] ram_address;
    reg [31:0] ram_data;
    reg [7:0] ram_mask;

    wire table_hit = tbl_mode & tbl_valid & (tbl_target == 3'd0);
    wire engine_request = texture_start | reading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_index <= 3'd0;
            engine_read <= 1'b0;
            macro_read <= 1'b0;
            data_valid <= 1'b0;
            product_valid <= 1'b0;
            feature_count <= 3'd0;
            proj_busy <= 1'b0;
            proj_done <= 1'b0;
        end else if (!enable) begin
            reading <= 1'b0;
            read_index <= 3'd0;
            engine_read <= 1'b0;
            macro_read <= 1'b0;
            data_valid <= 1'b0;
            product_valid <= 1'b0;
            feature_count <= 3'd0;
            proj_busy <= 1'b0;
            proj_done <= 1'b0;
        end else begin
            if (texture_start) begin
                reading <= 1'b1;
                read_index <= 3'd1;
            end else if (reading) begin
                reading <= (read_index != 3'd7);
                read_index <= read_index + 3'd1;
            end
            engine_read <= engine_request;
            macro_read <= engine_read;
            data_valid <= macro_read;
            product_valid <= data_valid;
            if (product_valid) begin
                feature_count <= feature_count + 3'd1;
            end
            if (texture_start) begin
                proj_busy <= 1'b1;
            end else if (texture_record) begin
                proj_busy <= 1'b0;
            end
            if (product_valid && feature_count == 3'd7) begin
                proj_done <= 1'b1;
            end else if (texture_record) begin
                proj_done <= 1'b0;
            end
        end
    end

    // SRAM requests
    // The table port loads the same input registers while the engine is disabled and idle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
        end else begin
            ram_enable <= engine_request | table_hit;
            ram_write <= table_hit & tbl_write;
        end
    end

    wire request_clk;

    edisto_clock_gate u_request_gate (
        .clk(clk),
        .enable(engine_request | table_hit),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_address <= 6'd0;
            ram_data <= 32'd0;
            ram_mask <= 8'd0;
        end else if (table_hit) begin
            ram_address <= tbl_word;
            ram_data <= tbl_wdata;
            ram_mask <= tbl_upper ? {tbl_strb, 4'b0000} : {4'b0000, tbl_strb};
        end else begin
            ram_address <= texture_start ? 6'd0 : {3'b000, read_index};
        end
    end

    wire [63:0] bit_mask;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_mask
            assign bit_mask[8*k +: 8] = {8{ram_mask[k]}};
        end
    endgenerate

    edisto_sram_64x64 u_proj_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data({ram_data, ram_data}),
        .bit_mask(bit_mask),
        .read_data(proj_rdata)
    );

    // Products
    // Each register holds the sum of two products, which moves a level of the adder tree into
    // the multiplier stage. Two products stay below 2^17 in magnitude, so 18 bits hold the sum.
    wire signed [17:0] pair [0:3];

    generate
        for (k = 0; k < 8; k = k + 2) begin : g_product
            wire               product_clk;
            wire signed [7:0]  coefficient_even = proj_rdata[8*k +: 8];
            wire signed [7:0]  coefficient_odd = proj_rdata[8*k + 8 +: 8];
            reg signed [17:0]  pair_q;

            edisto_clock_gate u_product_gate (
                .clk(clk),
                .enable(data_valid),
                .test_enable(scan_en),
                .gated_clk(product_clk)
            );

            always @(posedge product_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_q <= 18'sd0;
                end else begin
                    pair_q <= coefficient_even * gradient[k] + coefficient_odd * gradient[k + 1];
                end
            end

            assign pair[k / 2] = pair_q;
        end
    endgenerate

    // Adder tree, rounding and saturation
    // Four pairs stay below 2^19 in magnitude, so the sum needs 21 bits. The rounding
    // constant 2^6 enters the tree as a fifth row, so no incrementer follows it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] total = {{3{pair[0][17]}}, pair[0]} + {{3{pair[1][17]}}, pair[1]}
                             + {{3{pair[2][17]}}, pair[2]} + {{3{pair[3][17]}}, pair[3]} + 21'sd64;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [13:0] rounded = total[20:7];
    wire signed [7:0]  feature_new = (rounded > 14'sd127) ? 8'sd127
                                   : (rounded < -14'sd128) ? -8'sd128
                                   : rounded[7:0];

    // Feature register
    // Features shift in from the top, so feature k ends in bits [8k+7:8k].
    reg [63:0] features;
    wire       feature_clk;

    edisto_clock_gate u_feature_gate (
        .clk(clk),
        .enable(product_valid),
        .test_enable(scan_en),
        .gated_clk(feature_clk)
    );

    always @(posedge feature_clk or negedge rst_n) begin
        if (!rst_n) begin
            features <= 64'd0;
        end else begin
            features <= {feature_new, features[63:8]};
        end
    end

    // Record stream
    assign win_ready = ready_q;
    assign rec_valid = record_valid;
    assign rec_textured = record_textured;
    assign rec_features = features;
    assign rec_first = record_first;
    assign rec_row_last = record_row_last;
    assign rec_frame_last = record_frame_last;
    assign rec_width = frame_width;
    assign rec_height = frame_height;
    assign rec_limit = frame_limit;

    assign idle = ~window_valid & ~proj_busy & ~record_valid;

endmodule
