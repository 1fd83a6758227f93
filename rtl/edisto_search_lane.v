// A search lane holds its slot of both feature buffers and correlates that patch with
// each anchor copy from the dictionary wrapper. Products, the correlation and the best
// score with its index are registered in turn, and each stage is clocked only while the
// stage before it holds an anchor of this lane. Anchor 0 loads the best registers
// unconditionally and afterwards only a strictly greater magnitude does, so ties keep
// the lower index.
module edisto_search_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        access_valid,
    input  wire        access_select,
    input  wire        write0,
    input  wire        write1,
    input  wire [63:0] load_vector,
    input  wire        held_load,
    input  wire        held_next,
    output wire [63:0] held_features,
    input  wire [63:0] anchor,
    input  wire        keep_first,
    input  wire [7:0]  keep_index,
    output wire [7:0]  best_index
);

    // Feature buffer slots
    // The slots sit in the lane so that the multipliers read them over short wires.
    wire       buffer_clk0;
    wire       buffer_clk1;
    reg [63:0] features0;
    reg [63:0] features1;

    edisto_clock_gate u_buffer_gate0 (
        .clk(clk),
        .enable(write0),
        .test_enable(scan_en),
        .gated_clk(buffer_clk0)
    );

    edisto_clock_gate u_buffer_gate1 (
        .clk(clk),
        .enable(write1),
        .test_enable(scan_en),
        .gated_clk(buffer_clk1)
    );

    always @(posedge buffer_clk0 or negedge rst_n) begin
        if (!rst_n) begin
            features0 <= 64'd0;
        end else begin
            features0 <= load_vector;
        end
    end

    always @(posedge buffer_clk1 or negedge rst_n) begin
        if (!rst_n) begin
            features1 <= 64'd0;
        end else begin
            features1 <= load_vector;
        end
    end

    // Each lane keeps its own copy of the held buffer select, so that no single register
    // drives the output multiplexers of every lane.
    reg held_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_select <= 1'b0;
        end else if (held_load) begin
            held_select <= held_next;
        end
    end

    assign held_features = held_select ? features1 : features0;

    // Stage enables
    reg       product_load;
    reg       score_load;
    reg       keep_load;
    reg [7:0] feature_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_load <= 1'b0;
            score_load <= 1'b0;
            keep_load <= 1'b0;
        end else begin
            product_load <= access_valid & enable;
            score_load <= product_load & enable;
            keep_load <= score_load & enable;
        end
    end

    // Every product has its own copy of the buffer select, so that no register drives the
    // whole 64-bit multiplexer in front of the multipliers.
    wire select_clk;

    edisto_clock_gate u_select_gate (
        .clk(clk),
        .enable(access_valid),
        .test_enable(scan_en),
        .gated_clk(select_clk)
    );

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            feature_select <= 8'd0;
        end else begin
            feature_select <= {8{access_select}};
        end
    end

    // Products
    wire [1:0]   product_clk;
    wire [151:0] products;

    edisto_clock_gate u_product_gate0 (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(product_clk[0])
    );

    edisto_clock_gate u_product_gate1 (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(product_clk[1])
    );

    genvar term;
    generate
        for (term = 0; term < 8; term = term + 1) begin : g_product
            wire signed [7:0] anchor_value = anchor[8*term +: 8];
            wire signed [7:0] feature_value = feature_select[term] ? features1[8*term +: 8] : features0[8*term +: 8];
            reg  signed [15:0] value;

            always @(posedge product_clk[term / 4] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 16'sd0;
                end else begin
                    value <= anchor_value * feature_value;
                end
            end

            assign products[19*term +: 19] = {{3{value[15]}}, value};
        end
    endgenerate

    // Correlation
    wire signed [18:0] correlation = $signed(products[18:0]) + $signed(products[37:19])
                                   + $signed(products[56:38]) + $signed(products[75:57])
                                   + $signed(products[94:76]) + $signed(products[113:95])
                                   + $signed(products[132:114]) + $signed(products[151:133]);
    wire        score_clk;
    reg  [18:0] score;

    edisto_clock_gate u_score_gate (
        .clk(clk),
        .enable(score_load),
        .test_enable(scan_en),
        .gated_clk(score_clk)
    );

    always @(posedge score_clk or negedge rst_n) begin
        if (!rst_n) begin
            score <= 19'd0;
        end else begin
            score <= correlation;
        end
    end

    // Compare and keep
    // The score register holds the signed correlation c, and its magnitude is taken here.
    // For a negative c the magnitude ~c + 1 beats the best score exactly when ~c is at least
    // as large, so the compare does not wait for the increment. The magnitude never reaches
    // 2^18, so the negation is done on the low 18 bits only.
    wire        keep_clk;
    reg  [17:0] best_score;
    reg  [7:0]  best_anchor;

    wire        negative = score[18];
    wire [17:0] inverted = score[17:0] ^ {18{negative}};
    wire [17:0] magnitude = inverted + {17'd0, negative};
    wire        greater = negative ? (inverted >= best_score) : (inverted > best_score);

    edisto_clock_gate u_keep_gate (
        .clk(clk),
        .enable(keep_load),
        .test_enable(scan_en),
        .gated_clk(keep_clk)
    );

    always @(posedge keep_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_score <= 18'd0;
            best_anchor <= 8'd0;
        end else if (keep_first || greater) begin
            best_score <= magnitude;
            best_anchor <= keep_index;
        end
    end

    assign best_index = best_anchor;

endmodule
