// Assertions of the 120 MHz grade, which synthesis leaves out. Squared
// distances take two cycles a step there, and setup must still find the roots
// ready whenever its coefficient reads have ended, or the offsets and the
// emission's start would come later than in the 104 MHz grade.
module mbf_setup_grade_checks (
  input logic gated_clk,
  input logic rst_n,
  input logic flush,
  input logic read_stage1,
  input logic geometry_ready,
  input logic state_wait,
  input logic state_load,
  input logic drained,
  input logic issue_wait,
  input logic issue_load,
  input logic drained_copy,
  input logic state_issue,
  input logic setup_issue
);

  always @(posedge gated_clk) begin
    if (rst_n && flush && !read_stage1) begin
      assert (geometry_ready)
      else $error("setup waits for the roots after its coefficient reads");
    end
  end

  // The memory path's copies of the state and the drain flag may differ from
  // them only up to the first edge after a reset. From the second edge on, each
  // copy equals its original, and the memory path issues exactly as the state
  // does. A reset pulse is at least one period long, so both gates pass an
  // edge while it is low.
  logic settled;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else begin
      settled <= 1'b1;
    end
  end

  always @(posedge gated_clk) begin
    if (rst_n && settled) begin
      assert (issue_wait == state_wait && issue_load == state_load && drained_copy == drained)
      else $error("a copy of the coefficient memory path differs from setup's state or the drain flag");
      assert (setup_issue == state_issue)
      else $error("the coefficient memory path issues apart from setup's state");
    end
  end

endmodule
