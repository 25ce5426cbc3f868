// stand-ins for the kit cells of the clock and reset block, and for the
// assertion module, which times events and has no logic
module sg13g2_or2_1 (
  input  logic A,
  input  logic B,
  output logic X
);

  assign X = A || B;

endmodule

module mbf_edge_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "value"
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
