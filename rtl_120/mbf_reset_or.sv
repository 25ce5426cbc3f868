module mbf_reset_or (
  input  logic reset_n,
  input  logic ready,
  output logic clear_n
);

  // A kit cell that synthesis and layout leave alone, so that the clear stays
  // one gate. While ready is high a fall of reset_n cannot pass, and ready
  // itself changes only at clk edges.
  sg13g2_or2_1 u_or (
    .A (reset_n),
    .B (ready),
    .X (clear_n)
  );

endmodule
