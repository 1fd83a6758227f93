// Testbench for runs longer than the held bench's watchdog allows
`timescale 1ns / 1ps

module edisto_sr_tb_long;

    edisto_sr_tb tb ();

    // A 320x240 frame alone takes 4.9 million cycles at 64 a pixel.
    initial begin
        tb.cycle_limit = 20000000;
    end

endmodule
