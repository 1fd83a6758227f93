// Single-port 2048x64 SRAM read over two cycles. The macro's clock-to-data at the slow corner
// (8.88 to 9.29 ns over the Liberty's slew and load range) does not fit one 8.0 ns cycle, so a
// read made at edge n is captured at edge n+2, and the macro is left unclocked (A_MEN low) at
// edge n+1 so that A_DOUT holds its word until then. The engine must not ask for an access in
// the cycle after a read, and the constraints time the capture as a two-cycle path.
module edisto_sram_2048x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [10:0] address,
    input  wire [63:0] write_data,
    input  wire [63:0] bit_mask,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;
    wire        read_clk;
    reg         read_first;
    reg         read_second;
    wire        macro_enable = enable & ~read_first;

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_enable),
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
        .A_BIST_ADDR(11'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // read strobes, one and two edges after the read
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_first <= 1'b0;
            read_second <= 1'b0;
        end else begin
            read_first <= macro_enable & ~write;
            read_second <= read_first;
        end

    always @(posedge clk)
        if (rst_n)
            assert (!(enable && read_first));

    // read data capture at the second edge
    edisto_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_second),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk or negedge rst_n)
        if (!rst_n)
            read_data <= 64'd0;
        else
            read_data <= macro_data;

endmodule
