module mbf_tile (clk,
    rst_n,
    scan_en,
    sum_data,
    scan_in,
    scan_out,
    wr_data);
 input clk;
 input rst_n;
 input scan_en;
 output sum_data;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input [1:0] wr_data;

 wire _00001_;
 wire net1;
 wire net2;
 wire clknet_0_clk;
 wire \u_regfile.write_data[0] ;
 wire \u_beam_sum.sum_data[0] ;

 sg13g2_buf_1 input1 (.A(wr_data[0]),
    .X(net1));
 sg13g2_nand2_1 _00002_ (.A(net1),
    .B(wr_data[1]),
    .Y(_00001_));
 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_sdfrbpq_1 \u_regfile.write_data[0]$_DFF_P_  (.Q(\u_regfile.write_data[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(net2),
    .SCD(scan_in[0]),
    .D(_00001_),
    .SCE(scan_en));
 sg13g2_tiehi \u_regfile.write_data[0]$_DFF_P__1  (.L_HI(net2));
 sg13g2_sdfrbpq_1 \u_beam_sum.sum_data[0]$_DFF_P_  (.Q(\u_beam_sum.sum_data[0] ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(\u_regfile.write_data[0] ),
    .D(\u_regfile.write_data[0] ),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\u_beam_sum.sum_data[0] ),
    .X(sum_data));
 assign scan_out[0] = \u_beam_sum.sum_data[0] ;
endmodule
