// Two-flop synchronizer for a level
module edisto_sync2 (
    input  wire clk,
    input  wire d,
    output wire q
);

    // No reset, so the output is already valid when the domain leaves its
    // own reset. The clock runs through every reset, and two edges fill it.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    assign q = stage2;

endmodule
