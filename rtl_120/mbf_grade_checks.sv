// Assertions of the 120 MHz grade, which synthesis leaves out. Squared
// distances take two cycles a step there, and setup must still find the roots
// ready whenever its coefficient reads have ended, or the offsets and the
// emission's start would come later than in the 104 MHz grade.
module mbf_setup_grade_checks (
  input logic gated_clk,
  input logic rst_n,
  input logic flush,
  input logic read_stage1,
  input logic geometry_ready
);

  always @(posedge gated_clk) begin
    if (rst_n && flush && !read_stage1) begin
      assert (geometry_ready)
      else $error("setup waits for the roots after its coefficient reads");
    end
  end

endmodule
