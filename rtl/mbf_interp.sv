module mbf_interp (
  input  logic             clk,
  input  logic [9:0]       newer,
  input  logic [9:0]       older,
  input  logic [2:0]       fraction,
  output logic [9:0]       value
);

  logic signed [10:0] difference;
  logic signed [12:0] scaled;
  logic signed [12:0] total;

  assign difference = $signed({older[9], older}) - $signed({newer[9], newer});
  assign scaled     = difference * $signed({1'b0, fraction});
  assign total      = $signed({newer, 3'b000}) + scaled;

  // 13 bits suffice because the result lies between the two samples
  always_ff @(posedge clk) begin
    value <= 10'(total >>> 3);
  end

endmodule
