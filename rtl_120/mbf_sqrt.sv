module mbf_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [34:0] radicand,
  output logic [17:0] root,
  output logic        done
);

  // The radicand is copied at start and shifted two bits a step, so that no
  // step selects its pair by index, and the trial subtraction's borrow gives
  // the comparison.
  logic [35:0] pending;
  logic [4:0]  step;
  logic        busy;
  logic [18:0] remainder;
  logic [20:0] partial;
  logic [20:0] trial;
  logic [21:0] difference;
  logic        fits;

  assign partial = {remainder, pending[35:34]};
  assign trial = {1'b0, root, 2'b01};
  assign difference = {1'b0, partial} - {1'b0, trial};
  assign fits = !difference[21];

  // one result bit per cycle, most significant first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      remainder <= '0;
      root <= '0;
    end else if (start) begin
      pending <= {1'b0, radicand};
      step <= 5'd17;
      busy <= 1'b1;
      done <= 1'b0;
      remainder <= '0;
      root <= '0;
    end else if (busy) begin
      if (fits) begin
        remainder <= difference[18:0];
        root <= {root[16:0], 1'b1};
      end else begin
        remainder <= partial[18:0];
        root <= {root[16:0], 1'b0};
      end
      pending <= {pending[33:0], 2'b00};
      step <= step - 5'd1;
      if (step == 5'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
