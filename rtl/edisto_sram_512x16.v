// Line buffer SRAM with its read-data register
module edisto_sram_512x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [15:0] write_data,
    input  wire [15:0] bit_mask,
    output reg  [15:0] read_data
);

    wire [15:0] macro_data;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(enable),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(address),
        .A_DIN(write_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_data),
        .A_BM(bit_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(16'd0),
        .A_BIST_BM(16'd0)
    );

    // Read pending
    reg read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    // Read-data register
    wire capture_clk;

    edisto_clock_gate u_capture_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 16'd0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
