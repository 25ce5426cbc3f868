module mbf_tile (clk);
 input clk;
 wire gated;
 sg13g2_slgcp_1 \u_root_gate.u_gate  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(gated));
endmodule
