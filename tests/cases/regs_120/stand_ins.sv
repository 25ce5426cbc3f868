// stand-ins for the kit cells of the clock and reset block, and for the
// assertion module, which has no outputs
module mbf_edge_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             start,
  input logic             test_mode,
  input logic [WIDTH-1:0] value
);

endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
