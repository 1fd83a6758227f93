// Domain reset, asserted and released on a clock edge
module edisto_reset_sync #(
    parameter ENTRY_HOLD = 0
) (
    input  wire clk,
    input  wire raw_n,
    input  wire test_mode,
    input  wire hold,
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

    // Entry hold
    // With ENTRY_HOLD set, the domain enters reset only once hold is low. The
    // core uses it to wait until the AXI slave has seen the core reset and
    // stopped taking transfers, so that none is taken by registers in reset.
    wire domain_n;

    generate
        if (ENTRY_HOLD) begin : g_hold
            reg stage3;

            always @(posedge clk) begin
                stage3 <= stage2 | hold;
            end

            assign domain_n = stage3;
        end else begin : g_plain
            assign domain_n = stage2;
        end
    endgenerate

    assign rst_n = test_mode ? raw_n : domain_n;

endmodule
