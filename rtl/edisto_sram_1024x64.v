// Single-port 1024x64 SRAM with the read data registered at the macro pins
module edisto_sram_1024x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [9:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] bit_mask,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;
    wire        read_clk;
    reg         read_pending;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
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
        .A_BIST_ADDR(10'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // read data capture
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= enable & ~write;

    edisto_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_pending),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk or negedge rst_n)
        if (!rst_n)
            read_data <= 64'd0;
        else
            read_data <= macro_data;

endmodule
