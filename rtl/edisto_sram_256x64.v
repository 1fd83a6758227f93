// Dictionary SRAM with one read-data register per search lane
module edisto_sram_256x64 #(
    parameter COPIES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 enable,
    input  wire                 write,
    input  wire [7:0]           address,
    input  wire [63:0]          write_data,
    input  wire [63:0]          bit_mask,
    input  wire [COPIES-1:0]    copy_enable,
    output wire [COPIES*64-1:0] read_data
);

    wire [63:0] macro_data;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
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
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Read pending, one flag per copy
    reg [COPIES-1:0] read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= {COPIES{1'b0}};
        end else begin
            read_pending <= copy_enable & {COPIES{enable & ~write}};
        end
    end

    // Read-data copies
    // Each copy takes A_DOUT with no logic in between, so that the placer can put
    // every copy in its own lane and the long wire sits on this one path.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            wire       copy_clk;
            reg [63:0] data;

            edisto_clock_gate u_gate (
                .clk(clk),
                .enable(read_pending[copy]),
                .test_enable(scan_en),
                .gated_clk(copy_clk)
            );

            always @(posedge copy_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= 64'd0;
                end else begin
                    data <= macro_data;
                end
            end

            assign read_data[64*copy +: 64] = data;
        end
    endgenerate

endmodule
