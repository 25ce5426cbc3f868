module mbf_top (clk);
 input clk;
 sg13g2_slgcp_1 \u_compound_gate.u_gate  (.GATE(a), .SCE(s), .CLK(clk), .GCLK(compound_clk));
 sg13g2_slgcp_1 \u_feeder_gate.u_gate  (.GATE(b), .SCE(s), .CLK(clk), .GCLK(feeder_clk));
 sg13g2_slgcp_1 \u_queue_gate.u_gate  (.GATE(c), .SCE(s), .CLK(clk), .GCLK(queue_clk));
 sg13g2_slgcp_1 \u_setup_gate.u_gate  (.GATE(d), .SCE(s), .CLK(clk), .GCLK(setup_clk));
endmodule
