module mbf_sync_clear (
  input  logic clk,
  input  logic rst_n_in,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_out
);

  // The clear follows a synchronized reset at the next clk edge, so that its
  // loads change only just after an edge. It has no reset of its own.
  logic hold;

  always_ff @(posedge clk) begin
    hold <= rst_n_in;
  end

  // test mode hands the reset pin to the loads directly
  mbf_test_mux u_bypass (
    .functional (hold),
    .test       (rst_n_pin),
    .test_mode  (test_mode),
    .selected   (rst_n_out)
  );

endmodule
