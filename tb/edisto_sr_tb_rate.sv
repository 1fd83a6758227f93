// Testbench paced at a chosen pixel interval, for the pixel-rate runs of the speed grades
`timescale 1ns / 1ps

module edisto_sr_tb_rate;

    edisto_sr_tb tb ();

    // The 125 MHz grade's 25 frames/s is 65.1 cycles a pixel. The bench's own 69
    // cycles is 20 frames/s at 106 MHz. +source_interval=N sets another spacing.
    int interval = 65;

    initial begin
        void'($value$plusargs("source_interval=%d", interval));
        tb.source_interval = interval;
        $display("RATE source interval %0d cycles a pixel", interval);
    end

    // Spacing of the pixels taken
    // Within a frame the source offers each pixel the interval after the one before.
    // Where neither of two pixels waited more than a cycle for pix_tready, which the
    // bench itself checks, they must be taken within a cycle of the interval apart,
    // or the interval set here is not the one in force.
    longint last_taken = -1;
    int     waited = 0;
    int     last_waited = 0;
    int     paced = 0;

    always @(posedge tb.core_clk) begin
        if (tb.core_rst_n && tb.pix_tvalid && tb.pix_tready !== 1'b1) begin
            waited++;
        end else if (tb.core_rst_n && tb.pix_tvalid) begin
            if (last_taken >= 0 && !tb.pix_tuser && waited <= 1 && last_waited <= 1) begin
                if (tb.core_cycle - last_taken < interval - 1 || tb.core_cycle - last_taken > interval + 1) begin
                    tb.fail($sformatf("pixel taken %0d cycles after the one before, against a source interval of %0d",
                                      tb.core_cycle - last_taken, interval));
                end else begin
                    paced++;
                end
            end
            last_taken = tb.core_cycle;
            last_waited = waited;
            waited = 0;
        end
    end

    final begin
        $display("RATE %0d pixels taken within one cycle of the interval after the one before", paced);
    end

endmodule
