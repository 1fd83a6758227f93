// Scan shift of all chains at once, driven by checks/scan_flush.py
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam real PERIOD = 40.0;
  localparam integer MAX_CYCLES = 1 << 16;

  reg clock = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:MAX_CYCLES-1];
  reg [1023:0] pattern_file;
  integer cycles;
  integer cycle;

  // Shift mode: one tester clock on both ports, resets held inactive
  always #(PERIOD / 2) clock = ~clock;

  // The kit's cell models have no delay from clock to Q, so a link between flops
  // at different depths of the clock tree is a race in zero-delay simulation. The
  // simulator of tools/ shifted correctly with 30 buffers ahead of every other
  // flop of a chain, where Icarus made that chain half as long. Try that again
  // before the simulator is changed.

  edisto_sr dut (
    .core_clk(clock),
    .axi_clk(clock),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .pix_tdata(8'h00),
    .pix_tvalid(1'b0),
    .pix_tuser(1'b0),
    .pix_tlast(1'b0),
    .det_tready(1'b0),
    .cfg_awaddr(16'h0000),
    .cfg_awvalid(1'b0),
    .cfg_wdata(32'h0000_0000),
    .cfg_wstrb(4'h0),
    .cfg_wvalid(1'b0),
    .cfg_bready(1'b0),
    .cfg_araddr(16'h0000),
    .cfg_arvalid(1'b0),
    .cfg_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The value printed at falling edge n is scan_out after n rising edges, and
  // the bit driven there is taken at rising edge n + 1. A chain of L flops
  // therefore prints bit n of the pattern at line n + L.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("FLUSH ERROR: +patterns=FILE and +cycles=N are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FLUSH ERROR: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      $display("TRACE %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("FLUSH DONE %0d", cycles);
    $finish;
  end

endmodule
