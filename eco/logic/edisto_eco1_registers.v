// DETAIL_LIMIT beside the frozen registers: its decode, next value and read-back
//
// The frozen logic's next values of ack_rdata[7:0] and ack_error come in, and
// an access to 0x001C overrides them: a read returns the limit and no access
// there is refused any more. Every input is a register's output.
module edisto_eco1_registers (
    input  wire        req,
    input  wire        req_write,
    input  wire [15:0] write_address,
    input  wire [15:0] read_address,
    input  wire        strobe,
    input  wire [7:0]  wdata,
    input  wire [1:0]  state,
    input  wire        armed,
    input  wire [7:0]  limit_code,
    input  wire [7:0]  rdata_frozen,
    input  wire        error_frozen,
    output wire        write_limit,
    output wire [7:0]  code_next,
    output wire [7:0]  limit,
    output wire [7:0]  rdata_next,
    output wire        error_next
);

    wire [15:0] address = req_write ? write_address : read_address;
    wire        hit = req & armed & (state == 2'd0) & (address == 16'h001C);
    wire        saturate = wdata[7] & (wdata[6:0] != 7'd0);

    assign write_limit = hit & req_write & strobe;
    assign code_next = (saturate ? 8'd128 : wdata) ^ 8'h80;
    assign limit = limit_code ^ 8'h80;
    assign rdata_next = rdata_frozen | ({8{hit}} & limit);
    assign error_next = error_frozen & ~hit;

endmodule
