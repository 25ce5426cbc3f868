module mbf_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  // A kit cell that synthesis and layout leave alone. Written as logic, the
  // mux was merged with the raw reset pin, which then reached the domain's
  // flops in functional mode around the synchronizer.
  sg13g2_mux2_1 u_mux (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
