module mbf_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic reg_clk,
  output logic reg_phase,
  output logic reg_edge,
  output logic core_rst_n,
  output logic core_ready,
  output logic divider_rst_n,
  output logic register_rst_n,
  output logic config_rst_n,
  output logic reg_ready
);

  // reset synchronizers
  mbf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mbf_reset_sync u_divider_reset (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (divider_rst_n)
  );

  mbf_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // register divider and phase
  // The divider is the enable of reg_clk's gate, whose latch closes at the
  // rising clk edge, so the register reset clears it at a clk edge and never
  // between edges. Every reg_clk pulse is then whole. reg_phase is an output
  // and follows the reset at once.
  logic divider;

  always_ff @(posedge clk) begin
    if (!divider_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  mbf_edge_check #(
    .WIDTH (1)
  ) u_divider_check (
    .clk       (clk),
    .start     (reg_ready),
    .test_mode (test_mode),
    .value     (divider)
  );

  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      reg_phase <= 1'b0;
    end else begin
      reg_phase <= !divider;
    end
  end

  assign reg_edge = divider;

  mbf_clock_gate u_reg_clock_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (scan_en),
    .gated_clk   (reg_clk)
  );

  // both resets are also given synchronous assertion for the coefficient memory
  // path, to keep reset edges off its input registers in mid-cycle. the register
  // side passes a reg_clk stage first, which clears the window request before the
  // clk side sees the register domain ready.
  logic core_alive;
  logic register_alive;
  logic core_ready_sync;
  logic reg_ready_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      register_alive <= 1'b0;
    end else begin
      register_alive <= 1'b1;
    end
  end

  mbf_sync u_core_ready (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_ready_sync)
  );

  mbf_sync u_reg_ready (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (register_alive),
    .q     (reg_ready_sync)
  );

  // In test mode the core's reset is the pin itself, so the test arm takes the
  // pin. Taking core_rst_n would leave a path from the core synchronizer
  // through both bypasses to the AXI ready outputs, which no mode has but a
  // timer with test_mode free, and the top's timing views, would time.
  mbf_test_mux u_core_ready_bypass (
    .functional (core_ready_sync),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (core_ready)
  );

  mbf_test_mux u_reg_ready_bypass (
    .functional (reg_ready_sync),
    .test       (register_rst_n),
    .test_mode  (test_mode),
    .selected   (reg_ready)
  );

  // The configuration that setup copies at a trigger is cleared from a clk
  // register that follows the divider's reset, so a register reset clears it
  // just after the first clk edge that sees the reset and never between edges.
  // It is released with the divider, long before the first write. In test
  // mode it takes the pin, which the divider's bypass would pass anyway.
  mbf_sync_clear u_config_reset (
    .clk       (clk),
    .rst_n_in  (divider_rst_n),
    .rst_n_pin (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (config_rst_n)
  );

endmodule
