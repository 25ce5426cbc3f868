module mbf_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [34:0] radicand,
  output logic [17:0] root,
  output logic        done
);

  // the caller holds the radicand from start until done, and pairs are picked in place
  logic [35:0] padded;
  logic [4:0]  step;
  logic        busy;
  logic [18:0] remainder;
  logic [1:0]  pair;
  logic [20:0] partial;
  logic [20:0] trial;
  logic        fits;
  logic [18:0] reduced;

  assign padded = {1'b0, radicand};
  assign pair = padded[{step, 1'b0} +: 2];
  assign partial = {remainder, pair};
  assign trial = {1'b0, root, 2'b01};
  assign fits = partial >= trial;
  assign reduced = partial[18:0] - trial[18:0];

  // one result bit per cycle, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      remainder <= '0;
      root <= '0;
    end else if (start) begin
      step <= 5'd17;
      busy <= 1'b1;
      done <= 1'b0;
      remainder <= '0;
      root <= '0;
    end else if (busy) begin
      if (fits) begin
        remainder <= reduced;
        root <= {root[16:0], 1'b1};
      end else begin
        remainder <= partial[18:0];
        root <= {root[16:0], 1'b0};
      end
      step <= step - 5'd1;
      if (step == 5'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
