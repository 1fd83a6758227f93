// Pixel port front end, line buffer and 3x3 window.
// Pixels are framed by count from each start of frame and written into the SRAM, whose
// word x keeps the two previous rows of column x, row y in byte y[0]. Each pixel of row
// 1 or below reads its column first, so the column of three pixels enters a shift
// register whose content is the window, with borders replicated. After the last pixel
// of a frame a separate pass reads the SRAM once more for the bottom row of windows,
// while the next frame's first row is written into the columns the pass has read.
module edisto_linebuf (
    input  wire        free_clk,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,

    input  wire [8:0]  width,
    input  wire [7:0]  height,
    input  wire [10:0] threshold,
    input  wire [7:0]  detail_limit,

    input  wire [7:0]  pix_tdata,
    input  wire        pix_tvalid,
    output wire        pix_tready,
    input  wire        pix_tuser,
    input  wire        pix_tlast,

    output wire        win_valid,
    input  wire        win_ready,
    output wire [71:0] win_pixels,
    output wire        win_first,
    output wire        win_row_last,
    output wire        win_frame_last,
    output wire [8:0]  win_width,
    output wire [7:0]  win_height,
    output wire [10:0] win_threshold,
    output wire [7:0]  win_limit,

    output reg         frame_error,
    output reg         pixel_dropped,
    output wire        port_wake,
    output wire        busy,
    output wire        idle
);

    // Port register stage
    // It runs on the free clock, so that a pixel after a long idle stretch is
    // taken at once and opens the unit gate for the edge that queues it.
    reg       ready_q;
    reg       input_valid;
    reg [7:0] input_data;
    reg       input_user;
    reg       input_last;

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_data <= 8'd0;
            input_user <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_valid <= pix_tvalid & ready_q;
            input_data <= pix_tdata;
            input_user <= pix_tuser;
            input_last <= pix_tlast;
        end
    end

    assign pix_tready = ready_q;
    assign port_wake = pix_tvalid & ready_q;

    // Input queue
    // Entries shift in at entry 0 and the oldest one sits at count - 1. Each entry
    // keeps the registers as they were at its push, because a frame's first pixel
    // may wait in the queue behind the bottom-row pass while a later pixel with
    // pix_tuser arrives after a register write.
    wire        queue_push = input_valid & enable;
    wire        queue_clk;
    reg  [9:0]  queue_entry [0:3];
    reg  [35:0] queue_sample [0:3];
    reg  [2:0]  queue_count;
    integer     entry;

    edisto_clock_gate u_queue_gate (
        .clk(clk),
        .enable(queue_push),
        .test_enable(scan_en),
        .gated_clk(queue_clk)
    );

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                queue_entry[entry] <= 10'd0;
                queue_sample[entry] <= 36'd0;
            end
        end else begin
            queue_entry[0] <= {input_last, input_user, input_data};
            queue_sample[0] <= {width, height, threshold, detail_limit};
            for (entry = 1; entry < 4; entry = entry + 1) begin
                queue_entry[entry] <= queue_entry[entry - 1];
                queue_sample[entry] <= queue_sample[entry - 1];
            end
        end
    end

    wire [1:0]  head_index = queue_count[1:0] - 2'd1;
    wire [9:0]  head = queue_entry[head_index];
    wire [35:0] head_sample = queue_sample[head_index];
    wire        head_valid = enable & (queue_count != 3'd0);
    wire [7:0] head_data = head[7:0];
    wire       head_user = head[8];
    wire       head_last = head[9];

    // Frame state
    reg        running;
    reg  [8:0] column;
    reg  [7:0] row;
    reg  [8:0] frame_width;
    reg  [7:0] frame_height;
    reg  [10:0] frame_threshold;
    reg  [7:0]  frame_limit;

    // Output frame copy, also the geometry of the bottom-row pass
    reg  [8:0] out_width;
    reg  [7:0] out_height;
    reg  [10:0] out_threshold;
    reg  [7:0]  out_limit;

    // Bottom-row pass
    reg        pass_busy;
    reg  [8:0] pass_column;

    // SRAM input registers
    reg        ram_enable;
    reg        ram_write;
    reg  [8:0] ram_address;
    reg  [7:0] ram_pixel;
    reg        ram_byte;
    reg        write_due;
    reg        read_sent;
    reg        read_capture;
    wire [15:0] ram_data;

    // Column tag of the read in flight
    reg        tag_pass;
    reg        tag_first;
    reg        tag_last;
    reg        tag_second;
    reg        tag_parity;

    // Column slot, the read data of one column waiting for the shift register
    reg        slot_valid;
    reg        slot_pass;
    reg        slot_first;
    reg        slot_last;
    reg        slot_second;
    reg        slot_parity;
    reg  [7:0] slot_pixel;

    // Window
    reg [23:0] left;
    reg [23:0] center;
    reg [23:0] right;
    reg        window_valid;
    reg        window_first;
    reg        window_row_last;
    reg        window_frame_last;
    reg        border_pending;
    reg        border_pass;
    reg        first_pending;

    // Shift register moves
    // A column needs a free window register, and the border shift of a finished row goes first.
    wire shift_free = ~window_valid | win_ready;
    wire border_shift = enable & border_pending & shift_free;
    wire column_shift = enable & slot_valid & ~border_pending & shift_free;
    wire emit = border_shift | (column_shift & ~slot_first);

    // Read admission
    // A read lands in the slot two edges after it is sent. It is sent only if the
    // slot will be empty by then: the slot is empty after this edge, or its column is
    // certain to shift at the next edge because no window or border shift is waiting.
    wire slot_after = read_capture | (slot_valid & ~column_shift);
    wire window_after = emit | (window_valid & ~win_ready);
    wire border_after = (border_pending & ~border_shift) | (column_shift & slot_last);
    wire read_ok = enable & ~read_sent & (~slot_after | (~window_after & ~border_after));

    // Pixel classification
    wire       start_pixel = head_valid & ~running & head_user;
    wire       drop_pixel = head_valid & ~running & ~head_user;
    wire       frame_pixel = head_valid & running;
    wire       top_row = start_pixel | (frame_pixel & (row == 8'd0));
    wire [8:0] pixel_column = running ? column : 9'd0;
    wire       column_last = (column == frame_width - 9'd1);
    wire       row_last = (row == frame_height - 8'd1);

    // SRAM access of this edge
    // The pass has priority over the next frame's first row, which may only write
    // columns that the pass has already read. Row 1 of the next frame waits for the end
    // of the pass, so a frame narrower than the one before it can hold the pixel port.
    wire pass_reading = pass_busy & (pass_column != out_width);
    wire pass_read = pass_reading & read_ok;
    wire pass_clear = ~pass_reading | (pixel_column < pass_column);
    wire top_write = top_row & ~write_due & ~pass_read & pass_clear;
    wire main_read = frame_pixel & (row != 8'd0) & ~pass_busy & read_ok;
    wire frame_take = (frame_pixel & top_write) | main_read;
    wire frame_end = main_read & column_last & row_last;
    wire queue_pop = drop_pixel | top_write | main_read;

    // Framing errors
    wire start_error = start_pixel & head_last;
    wire frame_mistake = frame_pixel & (head_user | (head_last != column_last));

    // Input queue and ready
    // Ready is registered, so it leaves room for the pixel in the port register and
    // one more accepted in the next cycle.
    wire [2:0] count_after = queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    wire [2:0] count_ahead = count_after + {2'b00, pix_tvalid & ready_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
        end else if (!enable) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= count_after;
        end
    end

    always @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else if (!enable) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= (count_ahead < 3'd4);
        end
    end

    // Frame geometry
    wire frame_clk;

    edisto_clock_gate u_frame_gate (
        .clk(clk),
        .enable(start_pixel & top_write),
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
            {frame_width, frame_height, frame_threshold, frame_limit} <= head_sample;
        end
    end

    // Pixel counters
    wire counter_clk;

    edisto_clock_gate u_counter_gate (
        .clk(clk),
        .enable(start_pixel & top_write | frame_take),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= 9'd0;
            row <= 8'd0;
        end else if (!running) begin
            column <= 9'd1;
            row <= 8'd0;
        end else if (column_last) begin
            column <= 9'd0;
            row <= row + 8'd1;
        end else begin
            column <= column + 9'd1;
        end
    end

    // Frame control and pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            frame_error <= 1'b0;
            pixel_dropped <= 1'b0;
        end else if (!enable) begin
            running <= 1'b0;
            frame_error <= 1'b0;
            pixel_dropped <= 1'b0;
        end else begin
            if (start_pixel & top_write) begin
                running <= 1'b1;
            end else if (frame_end) begin
                running <= 1'b0;
            end
            frame_error <= (start_error & top_write) | (frame_mistake & frame_take);
            pixel_dropped <= drop_pixel;
        end
    end

    // Pass control
    wire pass_clk;

    edisto_clock_gate u_pass_gate (
        .clk(clk),
        .enable(frame_end | pass_read),
        .test_enable(scan_en),
        .gated_clk(pass_clk)
    );

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_column <= 9'd0;
        end else if (frame_end) begin
            pass_column <= 9'd0;
        end else begin
            pass_column <= pass_column + 9'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_busy <= 1'b0;
        end else if (!enable) begin
            pass_busy <= 1'b0;
        end else if (frame_end) begin
            pass_busy <= 1'b1;
        end else if (border_shift & border_pass) begin
            pass_busy <= 1'b0;
        end
    end

    // SRAM requests
    // A pixel of row 1 or below reads its word and writes its own byte at the next edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            write_due <= 1'b0;
            read_sent <= 1'b0;
            read_capture <= 1'b0;
        end else if (!enable) begin
            ram_enable <= 1'b0;
            ram_write <= 1'b0;
            write_due <= 1'b0;
            read_sent <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            ram_enable <= top_write | main_read | pass_read | write_due;
            ram_write <= top_write | write_due;
            write_due <= main_read;
            read_sent <= main_read | pass_read;
            read_capture <= read_sent;
        end
    end

    wire request_clk;

    edisto_clock_gate u_request_gate (
        .clk(clk),
        .enable(top_write | main_read | pass_read),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_address <= 9'd0;
            ram_pixel <= 8'd0;
            ram_byte <= 1'b0;
        end else if (pass_read) begin
            ram_address <= pass_column;
        end else begin
            ram_address <= pixel_column;
            ram_pixel <= head_data;
            ram_byte <= main_read & row[0];
        end
    end

    edisto_sram_512x16 u_linebuf_ram (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(ram_enable),
        .write(ram_write),
        .address(ram_address),
        .write_data({ram_pixel, ram_pixel}),
        .bit_mask({{8{ram_byte}}, {8{~ram_byte}}}),
        .read_data(ram_data)
    );

    // Column tag
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_pass <= 1'b0;
            tag_first <= 1'b0;
            tag_last <= 1'b0;
            tag_second <= 1'b0;
            tag_parity <= 1'b0;
        end else if (pass_read) begin
            tag_pass <= 1'b1;
            tag_first <= (pass_column == 9'd0);
            tag_last <= (pass_column == out_width - 9'd1);
            tag_second <= 1'b0;
            tag_parity <= out_height[0];
        end else if (main_read) begin
            tag_pass <= 1'b0;
            tag_first <= (column == 9'd0);
            tag_last <= column_last;
            tag_second <= (row == 8'd1);
            tag_parity <= row[0];
        end
    end

    // Column slot
    wire slot_clk;

    edisto_clock_gate u_slot_gate (
        .clk(clk),
        .enable(read_capture),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
    );

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_pass <= 1'b0;
            slot_first <= 1'b0;
            slot_last <= 1'b0;
            slot_second <= 1'b0;
            slot_parity <= 1'b0;
            slot_pixel <= 8'd0;
        end else begin
            slot_pass <= tag_pass;
            slot_first <= tag_first;
            slot_last <= tag_last;
            slot_second <= tag_second;
            slot_parity <= tag_parity;
            slot_pixel <= ram_pixel;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (!enable) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= slot_after;
        end
    end

    // Incoming column
    // For a pixel of row y the byte y[0] still holds row y - 2 and the other byte row y - 1.
    // The pass reads after row H - 1, so its tag parity is H[0] and it repeats the middle row.
    wire [7:0]  middle = slot_parity ? ram_data[7:0] : ram_data[15:8];
    wire [7:0]  older = slot_parity ? ram_data[15:8] : ram_data[7:0];
    wire [7:0]  top = slot_second ? middle : older;
    wire [7:0]  bottom = slot_pass ? middle : slot_pixel;
    wire [23:0] incoming = {bottom, middle, top};

    // Shift register
    wire shift_clk;
    wire right_clk;

    edisto_clock_gate u_shift_gate (
        .clk(clk),
        .enable(border_shift | column_shift),
        .test_enable(scan_en),
        .gated_clk(shift_clk)
    );

    edisto_clock_gate u_right_gate (
        .clk(clk),
        .enable(column_shift),
        .test_enable(scan_en),
        .gated_clk(right_clk)
    );

    always @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            left <= 24'd0;
            center <= 24'd0;
        end else if (border_shift | ~slot_first) begin
            left <= center;
            center <= right;
        end else begin
            left <= incoming;
            center <= incoming;
        end
    end

    always @(posedge right_clk or negedge rst_n) begin
        if (!rst_n) begin
            right <= 24'd0;
        end else begin
            right <= incoming;
        end
    end

    // Window handshake and flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_first <= 1'b0;
            window_row_last <= 1'b0;
            window_frame_last <= 1'b0;
            border_pending <= 1'b0;
            border_pass <= 1'b0;
            first_pending <= 1'b0;
        end else if (!enable) begin
            window_valid <= 1'b0;
            border_pending <= 1'b0;
            first_pending <= 1'b0;
        end else begin
            window_valid <= window_after;
            border_pending <= border_after;
            if (emit) begin
                window_first <= first_pending & ~border_shift;
                window_row_last <= border_shift;
                window_frame_last <= border_shift & border_pass;
            end
            if (column_shift & slot_last) begin
                border_pass <= slot_pass;
            end
            if (column_shift & slot_first & slot_second) begin
                first_pending <= 1'b1;
            end else if (column_shift) begin
                first_pending <= 1'b0;
            end
        end
    end

    // Output frame copy
    // Loaded with the first column of row 1. The previous frame's last window has left
    // by then, and the frame copy cannot yet belong to the next frame.
    wire out_clk;

    edisto_clock_gate u_out_gate (
        .clk(clk),
        .enable(column_shift & slot_first & slot_second),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_width <= 9'd0;
            out_height <= 8'd0;
            out_threshold <= 11'd0;
            out_limit <= 8'd0;
        end else begin
            out_width <= frame_width;
            out_height <= frame_height;
            out_threshold <= frame_threshold;
            out_limit <= frame_limit;
        end
    end

    // Window stream
    assign win_valid = window_valid;
    assign win_pixels = {right[23:16], center[23:16], left[23:16],
                         right[15:8], center[15:8], left[15:8],
                         right[7:0], center[7:0], left[7:0]};
    assign win_first = window_first;
    assign win_row_last = window_row_last;
    assign win_frame_last = window_frame_last;
    assign win_width = out_width;
    assign win_height = out_height;
    assign win_threshold = out_threshold;
    assign win_limit = out_limit;

    // A running frame with no pixel in hand changes nothing until the next pixel,
    // so the unit gate waits on the work in hand and on the port.
    assign busy = pass_busy | slot_valid | read_sent | read_capture | write_due | window_valid
                | border_pending | (queue_count != 3'd0) | (input_valid & enable);
    assign idle = ~running & ~busy;

endmodule
