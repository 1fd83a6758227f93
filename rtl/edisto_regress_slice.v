// One regression slice: a coefficient bank's input registers, eight multipliers and the rounded sum
module edisto_regress_slice (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // engine reads
    input  wire        matrix_read,
    input  wire [10:0] matrix_address,
    input  wire        coefficient_valid,
    input  wire [63:0] coefficients,
    input  wire [63:0] features,

    // table port
    input  wire        tbl_mode,
    input  wire        table_select,
    input  wire        tbl_write,
    input  wire [10:0] tbl_address,
    input  wire        tbl_upper,
    input  wire [31:0] tbl_wdata,
    input  wire [3:0]  tbl_strb,

    // bank inputs
    output reg         bank_enable,
    output reg         bank_write,
    output reg  [10:0] bank_address,
    output wire [63:0] bank_write_data,
    output wire [63:0] bank_bit_mask,

    output reg  [14:0] sample
);

    // bank input registers
    wire       address_load = matrix_read | table_select;
    wire       table_write = table_select & tbl_write;
    wire [10:0] next_address = tbl_mode ? tbl_address : matrix_address;
    wire [7:0] next_byte_mask = tbl_upper ? {tbl_strb, 4'b0000} : {4'b0000, tbl_strb};
    wire       address_clk;
    wire       write_clk;
    reg [31:0] write_word;
    reg [7:0]  byte_mask;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bank_enable <= 1'b0;
            bank_write <= 1'b0;
        end else begin
            bank_enable <= address_load;
            bank_write <= table_write;
        end

    edisto_clock_gate u_address_gate (
        .clk(clk),
        .enable(address_load),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk or negedge rst_n)
        if (!rst_n)
            bank_address <= 11'd0;
        else
            bank_address <= next_address;

    edisto_clock_gate u_write_gate (
        .clk(clk),
        .enable(table_write),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk or negedge rst_n)
        if (!rst_n) begin
            write_word <= 32'd0;
            byte_mask <= 8'd0;
        end else begin
            write_word <= tbl_wdata;
            byte_mask <= next_byte_mask;
        end

    assign bank_write_data = {write_word, write_word};

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : mask_byte
            assign bank_bit_mask[8*b +: 8] = {8{byte_mask[b]}};
        end
    endgenerate

    // products
    wire [127:0] next_products;
    wire         product_low_clk;
    wire         product_high_clk;
    reg  [63:0]  products_low;
    reg  [63:0]  products_high;
    wire [127:0] products = {products_high, products_low};
    reg          product_valid;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : multiplier
            wire signed [7:0]  coefficient = coefficients[8*k +: 8];
            wire signed [7:0]  feature = features[8*k +: 8];
            wire signed [15:0] product = coefficient * feature;
            assign next_products[16*k +: 16] = product;
        end
    endgenerate

    edisto_clock_gate u_product_low_gate (
        .clk(clk),
        .enable(coefficient_valid),
        .test_enable(scan_en),
        .gated_clk(product_low_clk)
    );

    edisto_clock_gate u_product_high_gate (
        .clk(clk),
        .enable(coefficient_valid),
        .test_enable(scan_en),
        .gated_clk(product_high_clk)
    );

    always @(posedge product_low_clk or negedge rst_n)
        if (!rst_n)
            products_low <= 64'd0;
        else
            products_low <= next_products[63:0];

    always @(posedge product_high_clk or negedge rst_n)
        if (!rst_n)
            products_high <= 64'd0;
        else
            products_high <= next_products[127:64];

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            product_valid <= 1'b0;
        else
            product_valid <= coefficient_valid;

    // adder tree and rounding
    wire signed [15:0] term [0:7];
    wire signed [16:0] pair [0:3];
    wire signed [17:0] quad [0:1];
    wire signed [18:0] row_sum;
    // verilator lint_off UNUSEDSIGNAL
    wire signed [18:0] rounded_sum;
    // verilator lint_on UNUSEDSIGNAL

    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : term_split
            assign term[t] = products[16*t +: 16];
        end
        for (t = 0; t < 4; t = t + 1) begin : pair_sum
            assign pair[t] = term[2*t] + term[2*t+1];
        end
    endgenerate

    assign quad[0] = pair[0] + pair[1];
    assign quad[1] = pair[2] + pair[3];
    assign row_sum = quad[0] + quad[1];
    assign rounded_sum = row_sum + 19'sd8;

    wire sample_clk;

    edisto_clock_gate u_sample_gate (
        .clk(clk),
        .enable(product_valid),
        .test_enable(scan_en),
        .gated_clk(sample_clk)
    );

    always @(posedge sample_clk or negedge rst_n)
        if (!rst_n)
            sample <= 15'd0;
        else
            sample <= rounded_sum[18:4];

endmodule
