// Overlap-add and detail output. We walk each patch row one output column at a time, forming the
// column's four horizontal sums from the patches on its left and right and adding the two sums
// that the row above left in SRAM words 0..639. Patch row y finishes output rows 2y-1 and 2y, and the
// last patch row also makes row 2H-1 from its own sums. Finished pixels are packed four to a word
// into a ring at words 640..1023, from which the output stage sends one row at a time.
// The SRAM reads over two cycles and rests in the cycle after a read, and the writer and the
// output stage take turns at it.
module edisto_overlap (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,

    // records in raster order
    input  wire         ord_valid,
    output wire         ord_ready,
    input  wire         ord_textured,
    input  wire         ord_first,
    input  wire         ord_row_last,
    input  wire         ord_frame_last,
    input  wire [8:0]   ord_width,
    input  wire [7:0]   ord_height,
    input  wire [7:0]   ord_limit,

    // patches of textured records
    input  wire         patch_valid,
    output wire         patch_ready,
    input  wire [239:0] patch_samples,

    // detail stream
    output reg  [15:0]  det_tdata,
    output reg          det_tvalid,
    input  wire         det_tready,
    output reg          det_tuser,
    output reg          det_tlast,

    output reg          frame_done,
    output wire         detail_clamped,
    output wire         idle
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_PASS = 2'd1;
    localparam [1:0] STATE_COLUMNS = 2'd2;

    localparam [9:0] RING_START = 10'd640;
    localparam [9:0] RING_END = 10'd1023;

    integer r;
    integer q;

    // frame geometry and pass control
    reg  [1:0] state;
    reg  [8:0] width;
    reg  [7:0] height;
    reg  [7:0] limit;
    reg  [9:0] last_column;
    reg  [8:0] ring_limit;
    reg  [8:0] ring_three_limit;
    reg  [7:0] row_index;
    reg  [9:0] column;
    reg        pass_first;
    reg        pass_two_rows;
    reg        pass_three_rows;
    reg        writer_frame;
    reg        reader_frame;

    wire [7:0] row_words = width[8:1] + {7'd0, width[0]};
    wire [7:0] start_row_words = ord_width[8:1] + {7'd0, ord_width[0]};

    // hold and combine stage state
    reg        combine_valid;
    reg        first_pending;
    reg        second_pending;
    reg        third_pending;
    reg        partial_pending;

    wire rows_written = ~combine_valid & ~first_pending & ~second_pending & ~third_pending;

    // The output stage copies this geometry when its next frame starts, so a new frame may only
    // load it once the output stage has copied the current one. The last pass's words must be
    // written first, because the ring count adds their row length.
    wire start = (state == STATE_IDLE) & enable & ord_valid & ord_first & (writer_frame == reader_frame)
                 & rows_written;

    wire pass_setup = (state == STATE_PASS) & enable & rows_written;

    // ring placement of the new pass
    reg  [9:0] first_address;
    reg  [9:0] second_address;
    reg  [9:0] third_address;
    wire [9:0] pass_base = pass_three_rows ? third_address : (pass_two_rows ? second_address : first_address);
    wire [10:0] second_sum = {1'b0, pass_base} + {3'd0, row_words};
    wire [9:0] second_start = second_sum[10] ? second_sum[9:0] + RING_START : second_sum[9:0];
    wire [10:0] third_sum = {1'b0, second_start} + {3'd0, row_words};
    wire [9:0] third_start = third_sum[10] ? third_sum[9:0] + RING_START : third_sum[9:0];

    // stored and current texture ranges
    reg        stored_any;
    reg  [9:0] stored_first;
    reg  [9:0] stored_last;
    reg        texture_any;
    reg  [9:0] texture_first;
    reg  [9:0] texture_last;

    // column flags
    reg        column_last;
    reg        column_ends_record;
    reg        column_needs_read;
    reg        column_completes;

    wire       flag_pass_first = (state == STATE_PASS) ? (row_index == 8'd0) : pass_first;
    wire [9:0] flag_column = (state == STATE_PASS) ? 10'd0 : column + 10'd1;
    wire       next_last = (flag_column == last_column);
    wire       next_ends_record = next_last | (~flag_column[0] & (flag_column != last_column - 10'd1));
    wire       next_needs_read = ~flag_pass_first & stored_any & (flag_column >= stored_first) & (flag_column <= stored_last);
    wire       next_completes = (flag_column[1:0] == 2'b11) | next_last;

    // column admission
    reg  [8:0] ring_count;
    reg        reader_turn;
    reg  [3:0] reader_tags;
    reg  [3:0] writer_tags;
    reg  [2:0] fifo_count;
    reg        combine_read;
    reg        combine_writes;

    // Nothing reads the partial sums of the last patch row.
    wire record_present = ord_valid & (~ord_textured | patch_valid);
    wire column_writes = ~pass_three_rows & (texture_any | ord_textured);
    wire combining = combine_valid & (~combine_read | writer_tags[3]);
    wire combine_free = ~combine_valid | combining;
    wire space_ok = pass_three_rows ? (ring_count < ring_three_limit)
                  : (pass_two_rows ? (ring_count < ring_limit) : (ring_count < 9'd383));

    wire column_ready = (state == STATE_COLUMNS) & enable & combine_free;

    // A stored read may go ahead of a waiting partial-sum write. The write then drains two cycles
    // later, because the writer keeps its turn over a stored read and partial sums outrank detail words.
    wire read_ready = column_ready & column_needs_read & ~first_pending & ~second_pending & ~third_pending
                      & (~column_completes | space_ok);
    wire read_wanted = read_ready & record_present;

    // SRAM arbitration
    // Nothing is granted in the cycle after a read, while the macro rests. The output stage and the
    // writer take turns, and either side may take a cycle that the other leaves.
    wire port_rest = reader_tags[0] | writer_tags[0];
    wire [2:0] credits_used = fifo_count + {2'd0, reader_tags[0]} + {2'd0, reader_tags[1]}
                            + {2'd0, reader_tags[2]} + {2'd0, reader_tags[3]};
    wire reader_request = enable & ~port_rest & (ring_count != 9'd0) & (credits_used < 3'd4);
    wire writer_request = enable & ~port_rest
                          & (partial_pending | first_pending | second_pending | third_pending | read_wanted);
    wire reader_grant = reader_request & (~writer_request | reader_turn);
    wire writer_grant = writer_request & (~reader_request | ~reader_turn);
    wire stored_grant = writer_grant & read_wanted;
    wire partial_grant = writer_grant & ~read_wanted & partial_pending;
    wire first_grant = writer_grant & ~read_wanted & ~partial_pending & first_pending;
    wire second_grant = writer_grant & ~read_wanted & ~partial_pending & ~first_pending & second_pending;
    wire third_grant = writer_grant & ~read_wanted & ~partial_pending & ~first_pending & ~second_pending
                       & third_pending;

    // Column step
    // The record and the patch valid arrive late from the queue and the regression. We form the
    // step for a flat and for a textured record from local state, and the record only selects.
    // A column without a stored read sees the grants of a cycle without one. The third row's
    // word is written after the other two, and a completing column of the last pass waits
    // until it is written.
    wire writer_slot = enable & ~port_rest & (~reader_request | ~reader_turn);
    wire partial_free = ~partial_pending | writer_slot;
    wire partial_clear = partial_free & ~(combining & combine_writes);
    wire first_free = ~first_pending | (writer_slot & ~partial_pending);
    wire second_free = ~second_pending | (writer_slot & ~partial_pending & ~first_pending);
    wire third_free = ~third_pending;
    wire hold_ok = ~column_completes | (first_free & second_free & third_free & space_ok);
    wire read_go = read_ready & writer_slot;
    wire step_flat = column_needs_read ? read_go
                   : (column_ready & hold_ok & (~texture_any | partial_clear));
    wire step_textured = column_needs_read ? read_go
                       : (column_ready & hold_ok & partial_clear);

    wire fire = ord_valid & (ord_textured ? patch_valid & step_textured : step_flat);
    wire take = fire & column_ends_record;
    wire row_end = take & column_last;

    assign ord_ready = ~enable | take;
    assign patch_ready = ~enable | (take & ord_textured);

    // pass state
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= STATE_IDLE;
            pass_first <= 1'b0;
            pass_two_rows <= 1'b0;
            pass_three_rows <= 1'b0;
            writer_frame <= 1'b0;
        end else if (!enable) begin
            state <= STATE_IDLE;
            pass_first <= 1'b0;
            pass_two_rows <= 1'b0;
            pass_three_rows <= 1'b0;
            writer_frame <= 1'b0;
        end else begin
            if (start) begin
                state <= STATE_PASS;
                writer_frame <= ~writer_frame;
            end
            if (pass_setup) begin
                state <= STATE_COLUMNS;
                pass_first <= (row_index == 8'd0);
                pass_two_rows <= (row_index != 8'd0);
                pass_three_rows <= (row_index == height - 8'd1);
            end
            if (fire & column_last)
                state <= pass_three_rows ? STATE_IDLE : STATE_PASS;
        end

    // geometry copy of the frame
    wire geometry_clk;

    edisto_clock_gate u_geometry_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(geometry_clk)
    );

    always @(posedge geometry_clk or negedge rst_n)
        if (!rst_n) begin
            width <= 9'd0;
            height <= 8'd0;
            limit <= 8'd0;
            last_column <= 10'd0;
            ring_limit <= 9'd0;
            ring_three_limit <= 9'd0;
        end else begin
            width <= ord_width;
            height <= ord_height;
            limit <= ord_limit;
            last_column <= {ord_width, 1'b0} - 10'd1;
            ring_limit <= 9'd384 - {1'b0, start_row_words};
            ring_three_limit <= 9'd384 - {start_row_words, 1'b0};
        end

    // patch row counter
    wire row_clk;

    edisto_clock_gate u_row_gate (
        .clk(clk),
        .enable(start | row_end),
        .test_enable(scan_en),
        .gated_clk(row_clk)
    );

    always @(posedge row_clk or negedge rst_n)
        if (!rst_n)
            row_index <= 8'd0;
        else if (start)
            row_index <= 8'd0;
        else
            row_index <= row_index + 8'd1;

    // column counter and its flags
    wire column_clk;

    edisto_clock_gate u_column_gate (
        .clk(clk),
        .enable(fire | pass_setup),
        .test_enable(scan_en),
        .gated_clk(column_clk)
    );

    always @(posedge column_clk or negedge rst_n)
        if (!rst_n) begin
            column <= 10'd0;
            column_last <= 1'b0;
            column_ends_record <= 1'b0;
            column_needs_read <= 1'b0;
            column_completes <= 1'b0;
        end else begin
            column <= flag_column;
            column_last <= next_last;
            column_ends_record <= next_ends_record;
            column_needs_read <= next_needs_read;
            column_completes <= next_completes;
        end

    // reach of a textured record in output columns
    wire [9:0] reach_first = column_last ? column - 10'd2 : ((column == 10'd0) ? 10'd0 : column - 10'd1);
    wire [9:0] reach_last = column_last ? column : column + 10'd2;
    wire       texture_clk;

    edisto_clock_gate u_texture_gate (
        .clk(clk),
        .enable(start | take),
        .test_enable(scan_en),
        .gated_clk(texture_clk)
    );

    always @(posedge texture_clk or negedge rst_n)
        if (!rst_n) begin
            texture_any <= 1'b0;
            texture_first <= 10'd0;
            texture_last <= 10'd0;
        end else if (start | row_end) begin
            texture_any <= 1'b0;
        end else if (ord_textured) begin
            texture_any <= 1'b1;
            if (!texture_any)
                texture_first <= reach_first;
            texture_last <= reach_last;
        end

    wire stored_clk;

    edisto_clock_gate u_stored_gate (
        .clk(clk),
        .enable(start | row_end),
        .test_enable(scan_en),
        .gated_clk(stored_clk)
    );

    always @(posedge stored_clk or negedge rst_n)
        if (!rst_n) begin
            stored_any <= 1'b0;
            stored_first <= 10'd0;
            stored_last <= 10'd0;
        end else if (start) begin
            stored_any <= 1'b0;
        end else begin
            stored_any <= texture_any | ord_textured;
            stored_first <= texture_any ? texture_first : reach_first;
            stored_last <= ord_textured ? reach_last : texture_last;
        end

    // horizontal sums of the column

    // Columns 2 and 3 of the patch to the left. They are loaded only when the value changes, so
    // they read as zero exactly when prior_textured is low. A flush leaves prior_textured alone
    // to keep that true, and the stale values are never used because column 0 ignores them.
    reg  [59:0] prior_column2;
    reg  [59:0] prior_column3;
    reg         prior_textured;
    reg  [63:0] textured_sums;
    reg  [63:0] flat_sums;
    reg  [14:0] left_sample;
    reg  [14:0] right_sample;
    reg  [14:0] flat_sample;

    wire column_odd = column[0];
    wire type_inner_odd = column_odd & ~column_last;
    wire type_first = (column == 10'd0);

    // We select on ord_textured after the adders to keep its wide fan-out off the adder inputs.
    always @* begin
        for (r = 0; r < 4; r = r + 1) begin
            if (column_last) begin
                left_sample = patch_samples[15*(4*r+2) +: 15];
                right_sample = left_sample;
                flat_sample = 15'd0;
            end else if (type_inner_odd) begin
                left_sample = prior_column2[15*r +: 15];
                right_sample = patch_samples[15*(4*r) +: 15];
                flat_sample = left_sample;
            end else if (type_first) begin
                left_sample = patch_samples[15*(4*r+1) +: 15];
                right_sample = left_sample;
                flat_sample = 15'd0;
            end else begin
                left_sample = prior_column3[15*r +: 15];
                right_sample = patch_samples[15*(4*r+1) +: 15];
                flat_sample = left_sample;
            end
            textured_sums[16*r +: 16] = {left_sample[14], left_sample} + {right_sample[14], right_sample};
            flat_sums[16*r +: 16] = {flat_sample[14], flat_sample};
        end
    end

    wire [63:0] next_sums = ord_textured ? textured_sums : flat_sums;

    wire prior_load = take & (ord_textured | prior_textured);
    wire prior_low_clk;
    wire prior_high_clk;
    reg  [59:0] next_column2;
    reg  [59:0] next_column3;

    always @* begin
        for (q = 0; q < 4; q = q + 1) begin
            next_column2[15*q +: 15] = patch_samples[15*(4*q+2) +: 15] & {15{ord_textured}};
            next_column3[15*q +: 15] = patch_samples[15*(4*q+3) +: 15] & {15{ord_textured}};
        end
    end

    edisto_clock_gate u_prior_low_gate (
        .clk(clk),
        .enable(prior_load),
        .test_enable(scan_en),
        .gated_clk(prior_low_clk)
    );

    edisto_clock_gate u_prior_high_gate (
        .clk(clk),
        .enable(prior_load),
        .test_enable(scan_en),
        .gated_clk(prior_high_clk)
    );

    always @(posedge prior_low_clk or negedge rst_n)
        if (!rst_n)
            prior_column2 <= 60'd0;
        else
            prior_column2 <= next_column2;

    always @(posedge prior_high_clk or negedge rst_n)
        if (!rst_n)
            prior_column3 <= 60'd0;
        else
            prior_column3 <= next_column3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            prior_textured <= 1'b0;
        else if (take)
            prior_textured <= ord_textured;

    // combine stage
    reg  [63:0] sums;
    reg  [9:0]  combine_column;
    reg         combine_completes;
    reg         combine_last;
    reg  [7:0]  combine_limit;
    wire        sums_clk;
    wire        descriptor_clk;

    edisto_clock_gate u_sums_gate (
        .clk(clk),
        .enable(fire),
        .test_enable(scan_en),
        .gated_clk(sums_clk)
    );

    always @(posedge sums_clk or negedge rst_n)
        if (!rst_n)
            sums <= 64'd0;
        else
            sums <= next_sums;

    edisto_clock_gate u_descriptor_gate (
        .clk(clk),
        .enable(fire),
        .test_enable(scan_en),
        .gated_clk(descriptor_clk)
    );

    // The combine stage takes the writer's limit with each column, as it takes the column's
    // other fields, and the clamps read only its own copy.
    always @(posedge descriptor_clk or negedge rst_n)
        if (!rst_n) begin
            combine_column <= 10'd0;
            combine_read <= 1'b0;
            combine_writes <= 1'b0;
            combine_completes <= 1'b0;
            combine_last <= 1'b0;
            combine_limit <= 8'd0;
        end else begin
            combine_column <= column;
            combine_read <= column_needs_read;
            combine_writes <= column_writes;
            combine_completes <= column_completes;
            combine_last <= column_last;
            combine_limit <= limit;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            combine_valid <= 1'b0;
        else
            combine_valid <= enable & (fire | (combine_valid & ~combining));

    // detail pixels
    wire [31:0] ram_read_data;
    wire [31:0] stored_word = combine_read ? ram_read_data : 32'd0;
    wire signed [15:0] sum0 = sums[15:0];
    wire signed [15:0] sum1 = sums[31:16];
    wire signed [15:0] sum2 = sums[47:32];
    wire signed [15:0] stored2 = stored_word[15:0];
    wire signed [15:0] stored3 = stored_word[31:16];
    wire signed [15:0] first_upper = pass_first ? sum1 : stored2;
    wire signed [15:0] first_lower = pass_first ? sum1 : sum0;
    // verilator lint_off UNUSEDSIGNAL
    wire signed [16:0] first_total = first_upper + first_lower + 17'sd16;
    wire signed [16:0] second_total = stored3 + sum1 + 17'sd16;
    wire signed [16:0] third_total = sum2 + sum2 + 17'sd16;
    // verilator lint_on UNUSEDSIGNAL
    wire signed [11:0] first_scaled = first_total[16:5];
    wire signed [11:0] second_scaled = second_total[16:5];
    wire signed [11:0] third_scaled = third_total[16:5];
    wire [7:0] first_pixel = (first_scaled > 12'sd127) ? 8'h7f : ((first_scaled < -12'sd128) ? 8'h80 : first_scaled[7:0]);
    wire [7:0] second_pixel = (second_scaled > 12'sd127) ? 8'h7f : ((second_scaled < -12'sd128) ? 8'h80 : second_scaled[7:0]);
    wire [7:0] third_pixel = (third_scaled > 12'sd127) ? 8'h7f : ((third_scaled < -12'sd128) ? 8'h80 : third_scaled[7:0]);

    // detail limit
    wire [7:0] first_detail;
    wire [7:0] second_detail;
    wire [7:0] third_detail;
    wire       first_clamped;
    wire       second_clamped;
    wire       third_clamped;

    edisto_detail_clamp u_first_clamp (
        .sample(first_pixel),
        .limit(combine_limit),
        .detail(first_detail),
        .clamped(first_clamped)
    );

    edisto_detail_clamp u_second_clamp (
        .sample(second_pixel),
        .limit(combine_limit),
        .detail(second_detail),
        .clamped(second_clamped)
    );

    edisto_detail_clamp u_third_clamp (
        .sample(third_pixel),
        .limit(combine_limit),
        .detail(third_detail),
        .clamped(third_clamped)
    );

    // packing, four pixels a word
    reg  [23:0] first_pack;
    reg  [23:0] second_pack;
    reg  [23:0] third_pack;
    reg  [31:0] first_hold;
    reg  [31:0] second_hold;
    reg  [31:0] third_hold;
    reg         second_last;
    reg         third_last;
    wire [1:0]  position = combine_column[1:0];

    wire [31:0] first_word = {first_detail,
                              (position == 2'd2) ? first_detail : first_pack[23:16],
                              (position == 2'd1) ? first_detail : first_pack[15:8],
                              (position == 2'd0) ? first_detail : first_pack[7:0]};
    wire [31:0] second_word = {second_detail,
                               (position == 2'd2) ? second_detail : second_pack[23:16],
                               (position == 2'd1) ? second_detail : second_pack[15:8],
                               (position == 2'd0) ? second_detail : second_pack[7:0]};
    wire [31:0] third_word = {third_detail,
                              (position == 2'd2) ? third_detail : third_pack[23:16],
                              (position == 2'd1) ? third_detail : third_pack[15:8],
                              (position == 2'd0) ? third_detail : third_pack[7:0]};

    wire first_pack_clk;
    wire second_pack_clk;
    wire first_hold_clk;
    wire second_hold_clk;
    wire third_pack_clk;
    wire third_hold_clk;
    wire complete_word = combining & combine_completes;

    // The second and third pixels are written only in the passes that make those rows,
    // so their clamps are stale in the other passes.
    assign detail_clamped = combining & (first_clamped | (pass_two_rows & second_clamped)
                                         | (pass_three_rows & third_clamped));

    edisto_clock_gate u_first_pack_gate (
        .clk(clk),
        .enable(combining),
        .test_enable(scan_en),
        .gated_clk(first_pack_clk)
    );

    edisto_clock_gate u_second_pack_gate (
        .clk(clk),
        .enable(combining & pass_two_rows),
        .test_enable(scan_en),
        .gated_clk(second_pack_clk)
    );

    edisto_clock_gate u_third_pack_gate (
        .clk(clk),
        .enable(combining & pass_three_rows),
        .test_enable(scan_en),
        .gated_clk(third_pack_clk)
    );

    edisto_clock_gate u_first_hold_gate (
        .clk(clk),
        .enable(complete_word),
        .test_enable(scan_en),
        .gated_clk(first_hold_clk)
    );

    edisto_clock_gate u_second_hold_gate (
        .clk(clk),
        .enable(complete_word & pass_two_rows),
        .test_enable(scan_en),
        .gated_clk(second_hold_clk)
    );

    edisto_clock_gate u_third_hold_gate (
        .clk(clk),
        .enable(complete_word & pass_three_rows),
        .test_enable(scan_en),
        .gated_clk(third_hold_clk)
    );

    always @(posedge first_pack_clk or negedge rst_n)
        if (!rst_n)
            first_pack <= 24'd0;
        else
            first_pack <= first_word[23:0];

    always @(posedge second_pack_clk or negedge rst_n)
        if (!rst_n)
            second_pack <= 24'd0;
        else
            second_pack <= second_word[23:0];

    always @(posedge first_hold_clk or negedge rst_n)
        if (!rst_n)
            first_hold <= 32'd0;
        else
            first_hold <= first_word;

    always @(posedge second_hold_clk or negedge rst_n)
        if (!rst_n)
            second_hold <= 32'd0;
        else
            second_hold <= second_word;

    always @(posedge third_pack_clk or negedge rst_n)
        if (!rst_n)
            third_pack <= 24'd0;
        else
            third_pack <= third_word[23:0];

    always @(posedge third_hold_clk or negedge rst_n)
        if (!rst_n)
            third_hold <= 32'd0;
        else
            third_hold <= third_word;

    // new partial sums {r=3, r=2} of the column
    reg  [31:0] partial_hold;
    reg  [9:0]  partial_address;
    wire        partial_clk;

    edisto_clock_gate u_partial_gate (
        .clk(clk),
        .enable(combining & combine_writes),
        .test_enable(scan_en),
        .gated_clk(partial_clk)
    );

    always @(posedge partial_clk or negedge rst_n)
        if (!rst_n) begin
            partial_hold <= 32'd0;
            partial_address <= 10'd0;
        end else begin
            partial_hold <= sums[63:32];
            partial_address <= combine_column;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            first_pending <= 1'b0;
            second_pending <= 1'b0;
            third_pending <= 1'b0;
            second_last <= 1'b0;
            third_last <= 1'b0;
            partial_pending <= 1'b0;
        end else if (!enable) begin
            first_pending <= 1'b0;
            second_pending <= 1'b0;
            third_pending <= 1'b0;
            second_last <= 1'b0;
            third_last <= 1'b0;
            partial_pending <= 1'b0;
        end else begin
            first_pending <= complete_word | (first_pending & ~first_grant);
            second_pending <= (complete_word & pass_two_rows) | (second_pending & ~second_grant);
            third_pending <= (complete_word & pass_three_rows) | (third_pending & ~third_grant);
            if (complete_word & pass_two_rows)
                second_last <= combine_last;
            if (complete_word & pass_three_rows)
                third_last <= combine_last;
            partial_pending <= (combining & combine_writes) | (partial_pending & ~partial_grant);
        end

    // SRAM port and detail ring
    reg  [9:0]  read_address;
    reg         ram_enable;
    reg         ram_write;
    reg  [9:0]  ram_address;
    reg  [31:0] ram_data;

    wire any_grant = reader_grant | writer_grant;
    wire write_grant = partial_grant | first_grant | second_grant | third_grant;
    wire [9:0] grant_address = reader_grant ? read_address :
                               read_wanted ? column :
                               partial_pending ? partial_address :
                               first_pending ? first_address :
                               second_pending ? second_address : third_address;
    wire [31:0] grant_data = partial_pending ? partial_hold :
                             first_pending ? first_hold :
                             second_pending ? second_hold : third_hold;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            reader_tags <= 4'd0;
            writer_tags <= 4'd0;
        end else begin
            ram_enable <= any_grant;
            ram_write <= write_grant;
            reader_tags <= enable ? {reader_tags[2:0], reader_grant} : 4'd0;
            writer_tags <= enable ? {writer_tags[2:0], stored_grant} : 4'd0;
        end

    // The writer keeps the turn over its stored read, so that a partial sum waiting behind the
    // read drains before the column's sums come back.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            reader_turn <= 1'b0;
        else if (!enable)
            reader_turn <= 1'b0;
        else if (reader_grant | stored_grant)
            reader_turn <= 1'b0;
        else if (write_grant)
            reader_turn <= 1'b1;

    wire ram_address_clk;
    wire ram_data_clk;

    edisto_clock_gate u_ram_address_gate (
        .clk(clk),
        .enable(any_grant),
        .test_enable(scan_en),
        .gated_clk(ram_address_clk)
    );

    edisto_clock_gate u_ram_data_gate (
        .clk(clk),
        .enable(write_grant),
        .test_enable(scan_en),
        .gated_clk(ram_data_clk)
    );

    always @(posedge ram_address_clk or negedge rst_n)
        if (!rst_n)
            ram_address <= 10'd0;
        else
            ram_address <= grant_address;

    always @(posedge ram_data_clk or negedge rst_n)
        if (!rst_n)
            ram_data <= 32'd0;
        else
            ram_data <= grant_data;

    edisto_sram_1024x32 u_overlap_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data(ram_data),
        .bit_mask(32'hffffffff),
        .read_data(ram_read_data)
    );

    // ring pointers
    wire ring_count_clk;
    wire read_address_clk;
    wire first_address_clk;
    wire second_address_clk;
    wire third_address_clk;
    wire flush = ~enable;

    edisto_clock_gate u_ring_count_gate (
        .clk(clk),
        .enable(flush | reader_grant | first_grant | (second_grant & second_last) | (third_grant & third_last)),
        .test_enable(scan_en),
        .gated_clk(ring_count_clk)
    );

    always @(posedge ring_count_clk or negedge rst_n)
        if (!rst_n)
            ring_count <= 9'd0;
        else if (flush)
            ring_count <= 9'd0;
        else if (reader_grant)
            ring_count <= ring_count - 9'd1;
        else if (first_grant)
            ring_count <= ring_count + 9'd1;
        else
            ring_count <= ring_count + {1'b0, row_words};

    edisto_clock_gate u_read_address_gate (
        .clk(clk),
        .enable(flush | reader_grant),
        .test_enable(scan_en),
        .gated_clk(read_address_clk)
    );

    always @(posedge read_address_clk or negedge rst_n)
        if (!rst_n)
            read_address <= RING_START;
        else if (flush | (read_address == RING_END))
            read_address <= RING_START;
        else
            read_address <= read_address + 10'd1;

    edisto_clock_gate u_first_address_gate (
        .clk(clk),
        .enable(flush | first_grant | pass_setup),
        .test_enable(scan_en),
        .gated_clk(first_address_clk)
    );

    always @(posedge first_address_clk or negedge rst_n)
        if (!rst_n)
            first_address <= RING_START;
        else if (flush)
            first_address <= RING_START;
        else if (pass_setup)
            first_address <= pass_base;
        else if (first_address == RING_END)
            first_address <= RING_START;
        else
            first_address <= first_address + 10'd1;

    edisto_clock_gate u_second_address_gate (
        .clk(clk),
        .enable(flush | second_grant | pass_setup),
        .test_enable(scan_en),
        .gated_clk(second_address_clk)
    );

    always @(posedge second_address_clk or negedge rst_n)
        if (!rst_n)
            second_address <= RING_START;
        else if (flush)
            second_address <= RING_START;
        else if (pass_setup)
            second_address <= second_start;
        else if (second_address == RING_END)
            second_address <= RING_START;
        else
            second_address <= second_address + 10'd1;

    edisto_clock_gate u_third_address_gate (
        .clk(clk),
        .enable(flush | third_grant | pass_setup),
        .test_enable(scan_en),
        .gated_clk(third_address_clk)
    );

    always @(posedge third_address_clk or negedge rst_n)
        if (!rst_n)
            third_address <= RING_START;
        else if (flush)
            third_address <= RING_START;
        else if (pass_setup)
            third_address <= third_start;
        else if (third_address == RING_END)
            third_address <= RING_START;
        else
            third_address <= third_address + 10'd1;

    // output stage
    // Four words of queue cover the read latency, so the port can send a beat every cycle while
    // the writer leaves the SRAM alone.
    reg  [1:0]  fifo_head;
    reg  [1:0]  fifo_tail;
    reg  [31:0] head_word;
    reg         needs_geometry;
    reg  [8:0]  beat;
    reg  [8:0]  out_row;
    reg  [8:0]  beat_final;
    reg  [8:0]  row_final;
    reg         det_frame_end;

    wire [127:0] fifo_words;
    wire push = reader_tags[3];
    wire geometry_load = enable & needs_geometry & (fifo_count != 3'd0);
    wire det_free = ~det_tvalid | det_tready;
    wire det_load = enable & ~needs_geometry & (fifo_count != 3'd0) & det_free;
    wire beat_last = (beat == beat_final);
    wire frame_last = beat_last & (out_row == row_final);
    wire pop = det_load & (beat[0] | beat_last);

    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : fifo_entry
            wire       entry_clk;
            reg [31:0] entry_word;

            edisto_clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & (fifo_tail == f)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n)
                if (!rst_n)
                    entry_word <= 32'd0;
                else
                    entry_word <= ram_read_data;

            assign fifo_words[32*f +: 32] = entry_word;
        end
    endgenerate

    always @* begin
        case (fifo_head)
            2'd1: head_word = fifo_words[63:32];
            2'd2: head_word = fifo_words[95:64];
            2'd3: head_word = fifo_words[127:96];
            default: head_word = fifo_words[31:0];
        endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
            needs_geometry <= 1'b1;
            reader_frame <= 1'b0;
        end else if (!enable) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
            needs_geometry <= 1'b1;
            reader_frame <= 1'b0;
        end else begin
            if (push)
                fifo_tail <= fifo_tail + 2'd1;
            if (pop)
                fifo_head <= fifo_head + 2'd1;
            fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
            if (geometry_load) begin
                needs_geometry <= 1'b0;
                reader_frame <= ~reader_frame;
            end
            if (det_load & frame_last)
                needs_geometry <= 1'b1;
        end

    // output geometry from the writer copy
    wire out_geometry_clk;
    wire position_clk;

    edisto_clock_gate u_out_geometry_gate (
        .clk(clk),
        .enable(geometry_load),
        .test_enable(scan_en),
        .gated_clk(out_geometry_clk)
    );

    always @(posedge out_geometry_clk or negedge rst_n)
        if (!rst_n) begin
            beat_final <= 9'd0;
            row_final <= 9'd0;
        end else begin
            beat_final <= width - 9'd1;
            row_final <= {height, 1'b0} - 9'd1;
        end

    edisto_clock_gate u_position_gate (
        .clk(clk),
        .enable(geometry_load | det_load),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk or negedge rst_n)
        if (!rst_n) begin
            beat <= 9'd0;
            out_row <= 9'd0;
        end else if (geometry_load) begin
            beat <= 9'd0;
            out_row <= 9'd0;
        end else if (beat_last) begin
            beat <= 9'd0;
            out_row <= out_row + 9'd1;
        end else begin
            beat <= beat + 9'd1;
        end

    // detail port registers
    wire det_clk;

    edisto_clock_gate u_det_gate (
        .clk(clk),
        .enable(det_load),
        .test_enable(scan_en),
        .gated_clk(det_clk)
    );

    always @(posedge det_clk or negedge rst_n)
        if (!rst_n) begin
            det_tdata <= 16'd0;
            det_tuser <= 1'b0;
            det_tlast <= 1'b0;
            det_frame_end <= 1'b0;
        end else begin
            det_tdata <= beat[0] ? head_word[31:16] : head_word[15:0];
            det_tuser <= (out_row == 9'd0) & (beat == 9'd0);
            det_tlast <= beat_last;
            det_frame_end <= frame_last;
        end

    // A beat already offered is held until taken, also while disabled.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            det_tvalid <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            if (det_load)
                det_tvalid <= 1'b1;
            else if (det_tready)
                det_tvalid <= 1'b0;
            frame_done <= det_tvalid & det_tready & det_frame_end;
        end

    assign idle = (state == STATE_IDLE) & ~combine_valid & ~partial_pending & ~first_pending & ~second_pending
                  & ~third_pending & (ring_count == 9'd0) & (reader_tags == 4'd0) & (writer_tags == 4'd0)
                  & (fifo_count == 3'd0) & needs_geometry & ~det_tvalid;

    // hold use and record framing
    always @(posedge clk)
        if (enable) begin
            if ((state == STATE_IDLE) & ord_valid)
                assert (ord_first);
            if (combining & combine_writes)
                assert (!partial_pending);
            if (complete_word)
                assert (!first_pending && !second_pending && !third_pending);
            if (take) begin
                assert (ord_row_last == column_last);
                assert (ord_frame_last == (column_last & (row_index == height - 8'd1)));
                assert (ord_first == ((row_index == 8'd0) & (column == 10'd0)));
            end
        end

endmodule
