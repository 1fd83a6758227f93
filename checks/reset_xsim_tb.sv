// Outputs of the top after power-up and reset, in four states, for checks/reset_xsim.py
`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam real CORE_HALF = 4.715;

  reg core_clk = 1'b0;
  reg axi_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg det_tready = 1'b0;
  reg cfg_bready = 1'b0;
  reg cfg_rready = 1'b0;

  wire pix_tready;
  wire [15:0] det_tdata;
  wire det_tvalid;
  wire det_tuser;
  wire det_tlast;
  wire cfg_awready;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  wire cfg_irq;
  wire [7:0] scan_out;

  integer sample = 0;

  // Both clocks from one process, so that every axi_clk rising edge falls on a
  // core_clk rising edge in the same time step
  initial forever begin
    #(CORE_HALF) core_clk = 1'b1; axi_clk = 1'b1;
    #(CORE_HALF) core_clk = 1'b0;
    #(CORE_HALF) core_clk = 1'b1; axi_clk = 1'b0;
    #(CORE_HALF) core_clk = 1'b0;
  end

  edisto_sr dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .pix_tdata(8'h00),
    .pix_tvalid(1'b0),
    .pix_tready(pix_tready),
    .pix_tuser(1'b0),
    .pix_tlast(1'b0),
    .det_tdata(det_tdata),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tuser(det_tuser),
    .det_tlast(det_tlast),
    .cfg_awaddr(16'h0000),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_wdata(32'h0000_0000),
    .cfg_wstrb(4'h0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(16'h0000),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_irq(cfg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  task show(input [8*8-1:0] phase);
    begin
      $display("SAMPLE %0d %0s %0.3f pix_tready=%b det_tvalid=%b det_tuser=%b det_tlast=%b cfg_awready=%b cfg_wready=%b cfg_bvalid=%b cfg_arready=%b cfg_rvalid=%b cfg_irq=%b scan_out=%b det_tdata=%b cfg_bresp=%b cfg_rdata=%b cfg_rresp=%b",
               sample, phase, $realtime, pix_tready, det_tvalid, det_tuser, det_tlast, cfg_awready, cfg_wready,
               cfg_bvalid, cfg_arready, cfg_rvalid, cfg_irq, scan_out, det_tdata, cfg_bresp, cfg_rdata, cfg_rresp);
      sample = sample + 1;
    end
  endtask

  // Power-up with both resets asserted for 8 axi_clk cycles, twice the minimum,
  // then release on a core_clk falling edge. The buses stay idle, first with
  // every ready low and then high.
  initial begin
    repeat (8) @(posedge axi_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (48) begin
      @(negedge core_clk);
      show("idle");
    end

    det_tready = 1'b1;
    cfg_bready = 1'b1;
    cfg_rready = 1'b1;
    repeat (16) begin
      @(negedge core_clk);
      show("ready");
    end

    $display("XSIM DONE %0d", sample);
    $finish;
  end

endmodule
