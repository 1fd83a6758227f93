// Written for checks/reset_check.tcl: a register behind a unit gate of the core
// feeds a register of the AXI domain, which the check must refuse.
module edisto_sr (core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en, d, wake, enable, q);
  input core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en, d, wake, enable;
  output q;
  wire s1, s2, rst_n, a1, a2, axi_n, unit_clk, leaf_clk, mid;
  sg13g2_dfrbpq_1 sync_first (.CLK(core_clk), .D(core_rst_n), .RESET_B(1'b1), .Q(s1));
  sg13g2_dfrbpq_1 sync_second (.CLK(core_clk), .D(s1), .RESET_B(1'b1), .Q(s2));
  sg13g2_mux2_1 bypass (.A0(s2), .A1(core_rst_n), .S(test_mode), .X(rst_n));
  sg13g2_dfrbpq_1 axi_first (.CLK(axi_clk), .D(axi_rst_n), .RESET_B(1'b1), .Q(a1));
  sg13g2_dfrbpq_1 axi_second (.CLK(axi_clk), .D(a1), .RESET_B(1'b1), .Q(a2));
  sg13g2_mux2_1 axi_bypass (.A0(a2), .A1(axi_rst_n), .S(test_mode), .X(axi_n));
  sg13g2_slgcp_1 unit_gate (.CLK(core_clk), .GATE(wake), .SCE(scan_en), .GCLK(unit_clk));
  sg13g2_slgcp_1 leaf_gate (.CLK(unit_clk), .GATE(enable), .SCE(scan_en), .GCLK(leaf_clk));
  sg13g2_dfrbpq_1 unit_state (.CLK(leaf_clk), .D(d), .RESET_B(rst_n), .Q(mid));
  sg13g2_dfrbpq_1 axi_capture (.CLK(axi_clk), .D(mid), .RESET_B(axi_n), .Q(q));
endmodule
