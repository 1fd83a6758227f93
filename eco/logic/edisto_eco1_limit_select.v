// Limit of the record queue's head frame, from the geometry entry that it reads
module edisto_eco1_limit_select (
    input  wire       geometry_read,
    input  wire [7:0] side0,
    input  wire [7:0] side1,
    output wire [7:0] limit
);

    assign limit = geometry_read ? side1 : side0;

endmodule
