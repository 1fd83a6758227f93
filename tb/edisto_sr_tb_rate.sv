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
    // The source offers each pixel the interval after the one before, also the first
    // pixel of a frame that follows at once. Where neither of two pixels waited more
    // than a cycle for pix_tready, which the bench itself checks, they must be taken
    // within a cycle of the interval apart, or the interval set here is not the one in
    // force. After a pixel that waited longer the source offers the next ones at once
    // until it is back on its schedule, so their spacing is not checked until a pixel
    // is taken an interval after the one before. A frame whose registers were not yet
    // written when its first pixel was due restarts the schedule, later than that.
    // Only paced runs are checked.
    longint last_taken = -1;
    int     waited = 0;
    bit     behind = 1'b0;
    int     paced = 0;
    int     boundaries = 0;
    longint spacing;

    always @(posedge tb.core_clk) begin
        if (tb.core_rst_n && tb.pix_tvalid && tb.pix_tready !== 1'b1) begin
            waited++;
        end else if (tb.core_rst_n && tb.pix_tvalid) begin
            spacing = tb.core_cycle - last_taken;
            if (waited > 1) begin
                behind = 1'b1;
            end else if (last_taken < 0 || tb.source_mode != tb.SOURCE_RATE) begin
                behind = 1'b0;
            end else if (spacing >= interval - 1 && spacing <= interval + 1) begin
                behind = 1'b0;
                paced++;
                if (tb.pix_tuser) begin
                    boundaries++;
                end
            end else if (!behind && !(tb.pix_tuser && spacing > interval + 1)) begin
                tb.fail($sformatf("pixel taken %0d cycles after the one before, against a source interval of %0d",
                                  spacing, interval));
            end
            last_taken = tb.core_cycle;
            waited = 0;
        end
    end

    final begin
        $display("RATE %0d pixels taken within one cycle of the interval after the one before, %0d of them first pixels of a frame",
                 paced, boundaries);
    end

endmodule
