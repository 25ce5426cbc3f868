// the enable register of the coefficient memory has an asynchronous reset
module mbf_top (clk, rst_n, request);
  input clk;
  input rst_n;
  input request;
  wire enable;
  wire one;
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dfrbpq_1 u_enable (.CLK(clk), .D(request), .RESET_B(rst_n), .Q(enable));
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(enable), .A_WEN(one), .A_REN(one), .A_DLY(one));
endmodule
