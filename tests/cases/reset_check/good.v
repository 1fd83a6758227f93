// Written for checks/reset_check.tcl: every flop takes the synchronized reset,
// which the check must accept.
module edisto_sr (core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en, d, q);
  input core_clk, axi_clk, core_rst_n, axi_rst_n, test_mode, scan_en, d;
  output q;
  wire s1, s2, rst_n, mid;
  sg13g2_dfrbpq_1 sync_first (.CLK(core_clk), .D(core_rst_n), .RESET_B(1'b1), .Q(s1));
  sg13g2_dfrbpq_1 sync_second (.CLK(core_clk), .D(s1), .RESET_B(1'b1), .Q(s2));
  sg13g2_mux2_1 bypass (.A0(s2), .A1(core_rst_n), .S(test_mode), .X(rst_n));
  sg13g2_dfrbpq_1 good (.CLK(core_clk), .D(d), .RESET_B(rst_n), .Q(mid));
  sg13g2_dfrbpq_1 raw (.CLK(core_clk), .D(mid), .RESET_B(rst_n), .Q(q));
endmodule
