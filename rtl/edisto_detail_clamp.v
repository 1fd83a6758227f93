// Detail limit on one saturated sample
//
// The sample is sign-extended and the limit zero-extended, so that a limit of
// 128 passes every sample and the select has three outcomes.
module edisto_detail_clamp (
    input  wire [7:0] sample,
    input  wire [7:0] limit,
    output wire [7:0] detail,
    output wire       clamped
);

    wire signed [8:0] sample_wide = {sample[7], sample};
    wire signed [8:0] limit_high = {1'b0, limit};
    wire signed [8:0] limit_low = -limit_high;

    assign detail = (sample_wide > limit_high) ? limit : ((sample_wide < limit_low) ? limit_low[7:0] : sample);
    assign clamped = (sample_wide > limit_high) | (sample_wide < limit_low);

endmodule
