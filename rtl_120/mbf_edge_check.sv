// An assertion, which synthesis leaves out: the value must not change while
// clk is low, so registers on clk that load from it at the rising edge never
// see it change just before that edge. It checks from the first edge with
// start high, when the domain has left its first reset, and compares unknown
// bits as values, since a four-state simulation starts with them. test_mode
// hands the reset pins to the flops and switches it off.
module mbf_edge_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             start,
  input logic             test_mode,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] at_fall;
  logic             started = 1'b0;

  always @(negedge clk) begin
    at_fall <= value;
  end

  always @(posedge clk) begin
    if (start === 1'b1) begin
      started <= 1'b1;
    end
    if (started && !test_mode) begin
      assert (value === at_fall)
      else $error("the value changed while clk was low");
    end
  end

endmodule
