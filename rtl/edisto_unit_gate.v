// Unit clock gate with its enable register on the free clock
//
// The gate sits high in the tree, so its clock arrives well before the
// registers that could drive its enable. We register the enable and put no
// logic behind the register. A wake one cycle ahead of the work opens the gate
// for the edge that brings the work, and the gate stays open for HOLD edges
// after the last wake, to cover pipelines and reads that run on without one.
module edisto_unit_gate #(
    parameter HOLD = 7
) (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_en,
    input  wire wake,
    output wire open,
    output wire gated_clk
);

    localparam BITS = $clog2(HOLD + 1);

    reg            open_q;
    reg            awake_q;
    reg [BITS-1:0] hold;

    // Logic that waits for the gate, such as the AXI readies, follows a copy of
    // the enable register, so that the port's timing does not depend on the
    // gate itself and a gate held open in a test changes no port.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b1;
            awake_q <= 1'b1;
            hold <= HOLD[BITS-1:0];
        end else begin
            open_q <= wake | (hold != {BITS{1'b0}});
            awake_q <= wake | (hold != {BITS{1'b0}});
            if (wake) begin
                hold <= HOLD[BITS-1:0];
            end else if (hold != {BITS{1'b0}}) begin
                hold <= hold - 1'b1;
            end
        end
    end

    assign open = awake_q;

    edisto_clock_gate u_cell (
        .clk(clk),
        .enable(open_q),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

endmodule
