// Domain reset, asserted and released on a clock edge
module edisto_reset_sync (
    input  wire clk,
    input  wire raw_n,
    input  wire test_mode,
    output wire rst_n
);

    // The stages have no asynchronous clear on purpose. An asynchronous
    // assertion would reach the crossing flops between two edges of the
    // domain that keeps running.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= raw_n;
        stage2 <= stage1;
    end

    assign rst_n = test_mode ? raw_n : stage2;

endmodule
