// An assertion, which synthesis leaves out: the value changes only in a time
// step that has a rising clk edge, so registers on clk that load from it never
// see it change between edges. It checks from the first edge with start high,
// when the domain has left its first reset. test_mode hands the reset pins to
// the flops and switches it off.
module mbf_edge_check #(
  parameter int    WIDTH = 1,
  parameter string NAME = "value"
) (
  input logic             clk,
  input logic             start,
  input logic             test_mode,
  input logic [WIDTH-1:0] value
);

  event edge_step;
  logic started;

  initial begin
    started = 1'b0;
  end

  always @(posedge clk) begin
    -> edge_step;
    if (start) begin
      started = 1'b1;
    end
  end

  always @(value) begin
    if (started && !test_mode) begin
      assert (edge_step.triggered)
      else $error("%s changed between clk edges", NAME);
    end
  end

endmodule
