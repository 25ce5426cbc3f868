module mbf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mbf_model_pkg::*;

  typedef enum int {NORMAL, LARGEST, BEYOND, BELOW_ZERO} delay_kind;

  // clocks and resets
  real period_ns = 9.615;
  real high_ns = 4.807;
  real low_ns = 4.808;
  logic clk = 1'b0;
  logic strobe = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  longint cycle = 0;
  bit core_held = 0;
  longint core_release_cycle = 0;
  bit checking = 0;

  // A reset's fall acts at the first clk edge that comes assertion_bound_ns or more after it, and an edge in between
  // may count as edge 1 of a core reset. The domain's outputs may still show steady operation up to output_bound_ns
  // after the fall, and a transfer at an edge less than output_bound_ns and the port's budget after it is not taken.
  real assertion_bound_ns = 4.0;
  real output_bound_ns = 4.8;
  realtime core_fall_time = 0;
  realtime register_fall_time = 0;
  bit core_window = 0;
  bit register_window = 0;
  bit core_edge_in_window = 0;
  logic out_ready_before = 1'b1;

  // ports
  logic        smp_valid = 1'b0;
  logic [79:0] smp_data = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_ready = 1'b1;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        reg_phase;
  logic        trig_valid = 1'b0;
  logic [2:0]  trig_index = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  logic [9:0]  scan_out;

  mbf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .reg_phase    (reg_phase),
    .trig_valid   (trig_valid),
    .trig_index   (trig_index),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  mbf_axi_master axi (
    .clk      (clk),
    .strobe   (strobe),
    .reg_phase(reg_phase),
    .reg_rst_n(reg_rst_n),
    .window   (register_window),
    .checking (checking),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .awaddr   (s_axi_awaddr),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .bresp    (s_axi_bresp),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .araddr   (s_axi_araddr),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp)
  );

  mbf_scoreboard scoreboard (
    .clk      (clk),
    .strobe   (strobe),
    .rst_n    (rst_n),
    .window   (core_window),
    .checking (checking),
    .out_valid(out_valid),
    .out_data (out_data),
    .out_ready(out_ready)
  );

  // reference state
  mbf_model model;
  mbf_random generator;
  string test_name = "workload";
  bit vectors_mode = 0;
  int emission_seed = 0;
  int beat_number = -1;
  bit [31:0] model_words [$];

  mbf_registers shadow;

  // background activity
  bit polling = 0;
  bit traffic = 0;
  int polls = 0;

  // strobe rises halfway through the low phase of clk and marks where outputs are sampled
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.615;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    #(2.0);
    forever begin
      clk = 1'b1;
      strobe = 1'b0;
      #(high_ns);
      clk = 1'b0;
      #(low_ns / 2.0);
      strobe = 1'b1;
      #(low_ns - low_ns / 2.0);
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = 200000;
    #(1.0);
    wait (cycle >= limit);
    bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
  end

  // releases, where edge n after a release is the clk edge that brings cycle to the release cycle plus n, and the
  // assertion of the core reset, counted the same way from the edge at which it acts
  longint core_release_at = 0;
  longint register_release_at = 0;
  longint core_assert_at = 0;
  bit core_release_direct = 0;
  bit register_release_direct = 0;
  always @(posedge rst_n) begin
    core_release_at = cycle;
    core_release_direct = test_mode;
    core_window = 0;
    if (checking && $realtime - core_fall_time < period_ns - 0.0005)
      bench_fail("bench sequence: core reset held for less than a clk period");
  end
  always @(posedge reg_rst_n) begin
    register_release_at = cycle;
    register_release_direct = test_mode;
    register_window = 0;
    if (checking && $realtime - register_fall_time < 2.0 * period_ns - 0.0005)
      bench_fail("bench sequence: register reset held for less than a reg_clk period");
  end

  // falls, and the edges between each fall and the edge at which it acts
  initial begin
    if (!$value$plusargs("assertion_bound_ns=%f", assertion_bound_ns)) assertion_bound_ns = 4.0;
    if (!$value$plusargs("output_bound_ns=%f", output_bound_ns)) output_bound_ns = 4.8;
    scoreboard.output_bound_ns = output_bound_ns;
    scoreboard.transfer_bound_ns = output_bound_ns + 4.8;
    axi.transfer_bound_ns = output_bound_ns + 7.7;
  end
  always @(negedge rst_n) begin
    core_assert_at = cycle;
    core_fall_time = $realtime;
    core_window = 1;
    core_edge_in_window = 0;
    fork
      core_outputs_settled(core_fall_time);
    join_none
  end
  always @(negedge reg_rst_n) begin
    register_fall_time = $realtime;
    register_window = 1;
    fork
      register_outputs_settled(register_fall_time);
    join_none
  end

  // every output of the domain at its reset value output_bound_ns after the fall, unless released since
  function automatic bit register_settled();
    return reg_rst_n !== 1'b1 && (!register_window || $realtime - register_fall_time >= output_bound_ns - 0.0005);
  endfunction

  task automatic core_outputs_settled(realtime fall);
    #(output_bound_ns);
    if (checking && rst_n !== 1'b1 && core_fall_time == fall && out_valid !== 1'b0)
      bench_fail($sformatf("out_valid is %b %0.3f ns after the fall of a core reset", out_valid, output_bound_ns));
  endtask

  task automatic register_outputs_settled(realtime fall);
    #(output_bound_ns);
    if (checking && reg_rst_n !== 1'b1 && register_fall_time == fall
        && (reg_phase !== 1'b0 || s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
      bench_fail($sformatf("reg_phase or an AXI ready output is not low %0.3f ns after the fall of a register reset",
                           output_bound_ns));
  endtask

  // With out_ready low at a core reset's window edge or at the edge before it, a drop may be in flight there, and it
  // may be passed to the register domain or lost.
  // Each window is printed when its acting edge comes, for the timing checks of the runs with the SDF, whose
  // violations inside it the specification allows.
  always @(posedge clk) begin
    if (core_window) begin
      if ($realtime - core_fall_time >= assertion_bound_ns - 0.0005) begin
        core_window = 0;
        $display("BENCH reset fall rst_n %0d acts %0d", longint'(core_fall_time * 1000.0), longint'($realtime * 1000.0));
      end else begin
        core_assert_at++;
        core_edge_in_window = 1;
        if (out_ready !== 1'b1 || out_ready_before !== 1'b1) shadow.window_drop();
      end
    end
    if (register_window && $realtime - register_fall_time >= assertion_bound_ns - 0.0005) begin
      register_window = 0;
      $display("BENCH reset fall reg_rst_n %0d acts %0d", longint'(register_fall_time * 1000.0),
               longint'($realtime * 1000.0));
    end
    out_ready_before = out_ready;
  end

  // reg_phase is high before edge 4 after a register reset and then before every second edge
  int reg_running = 0;
  logic phase_before = 1'b0;
  always @(posedge strobe) begin
    longint coming;
    coming = cycle - register_release_at + 1;
    if (!checking || reg_rst_n !== 1'b1) begin
      reg_running = 0;
    end else if (!register_release_direct) begin
      if (reg_phase !== 1'(coming >= 4 && coming % 2 == 0))
        bench_fail($sformatf("reg_phase is %b in the cycle before edge %0d after a register reset", reg_phase, coming));
    end else begin
      if (reg_running > 12 && reg_phase === phase_before)
        bench_fail("reg_phase did not toggle");
      reg_running++;
    end
    phase_before = reg_phase;
  end

  function automatic bit coef_address(logic [15:0] address);
    return address >= COEF && address < 16'hA000;
  endfunction

  // Ready outputs and reg_phase low in a register reset from the output bound or the edge at which it acts, and the
  // ready outputs up to edge 6 after it. COEF addresses refused from edge 3 of a core reset up to edge 5 after its
  // release. A refusal is judged at the edge, because a register reset that falls before it means that the
  // handshake is not taken.
  string refusal = "";
  realtime refusal_time = 0;
  always @(posedge clk) begin
    if (refusal != "" && !(register_fall_time > refusal_time
                           && $realtime - register_fall_time < axi.transfer_bound_ns - 0.0005))
      bench_fail(refusal);
    refusal = "";
  end

  always @(posedge strobe) begin
    longint register_coming;
    longint core_coming;
    longint assert_coming;
    bit refusing;
    string moment;
    register_coming = cycle - register_release_at + 1;
    core_coming = cycle - core_release_at + 1;
    assert_coming = cycle - core_assert_at + 1;
    if (checking) begin
      if ((register_settled() || (!register_release_direct && register_coming <= 6))
          && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
        bench_fail(reg_rst_n !== 1'b1 ? "an AXI ready output is not low during a register reset"
                   : $sformatf("an AXI ready output is high before edge %0d after a register reset", register_coming));
      if (register_settled() && reg_phase !== 1'b0)
        bench_fail("reg_phase is not low during a register reset");
      refusing = (rst_n !== 1'b1 && assert_coming >= 3)
                 || (rst_n === 1'b1 && !core_release_direct && core_coming <= 5);
      if (refusing && reg_rst_n === 1'b1 && reg_phase === 1'b1) begin
        moment = rst_n === 1'b1 ? $sformatf("at edge %0d after", core_coming)
                 : $sformatf("at edge %0d of", assert_coming);
        refusal_time = $realtime;
        if (s_axi_arvalid && coef_address(s_axi_araddr) && s_axi_arready === 1'b1)
          refusal = $sformatf("coefficient read %h accepted %s a core reset", s_axi_araddr, moment);
        if (s_axi_awvalid && coef_address(s_axi_awaddr) && s_axi_awready === 1'b1)
          refusal = $sformatf("coefficient write %h accepted %s a core reset", s_axi_awaddr, moment);
      end
    end
  end

  // A COEF access still open at edge 3 of a core reset is answered by then or after the release. The address
  // stays on the bus while the access is open, since the master changes it only for its next request. A release
  // at the negedge after the last edge still counts that edge as one of the reset.
  int answered_early = 0;
  int answered_after_release = 0;
  bit [1:0] answer_before = 2'b00;
  always @(posedge strobe) begin
    longint edge_number;
    bit [1:0] open;
    bit [1:0] answer;
    edge_number = cycle - core_assert_at;
    open = {axi.read_open && coef_address(s_axi_araddr), axi.write_open && coef_address(s_axi_awaddr)};
    answer = {s_axi_rvalid === 1'b1, s_axi_bvalid === 1'b1};
    if (checking && (rst_n !== 1'b1 || cycle == core_release_at))
      for (int channel = 0; channel < 2; channel++) begin
        if (open[channel] && answer[channel] && !answer_before[channel] && edge_number > 3)
          bench_fail($sformatf("COEF %s answered at edge %0d of a core reset", channel ? "read" : "write",
                               edge_number));
        if (open[channel] && edge_number == 3) begin
          if (answer[channel]) answered_early++;
          else answered_after_release++;
        end
      end
    answer_before = answer;
  end

  // helpers
  task automatic advance(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit [79:0] noise();
    bit [31:0] top;
    top = generator.next();
    return {top[15:0], generator.next(), generator.next()};
  endfunction

  function automatic bit core_in_reset();
    return core_held || (cycle - core_release_cycle < 2);
  endfunction

  // register access
  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF,
                                bit immediate = 0);
    logic [1:0] response;
    bit aborted;
    mbf_bus::write(address, data, strobes, immediate, response, aborted);
    shadow.finish_write(address, data, strobes, response, aborted);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data, input bit immediate = 0);
    logic [1:0] response;
    bit aborted;
    mbf_bus::read(address, immediate, data, response, aborted);
    shadow.finish_read(address, data, response, aborted);
  endtask

  task automatic check_register(logic [15:0] address, input bit immediate = 0);
    logic [31:0] data;
    read_register(address, data, immediate);
    shadow.compare(address, data);
  endtask

  task automatic check_configuration();
    check_register(CTRL);
    check_register(APOD0);
    check_register(APOD1);
    for (int p = 0; p < PATCHES; p++) check_register(PATCH_POS + 16'(4 * p));
    for (int e = 0; e < 8; e++) begin
      check_register(SRC_XY + 16'(8 * e));
      check_register(SRC_Z + 16'(8 * e));
    end
  endtask

  // window and setup are checked when given as 0 or 1, range fully only at quiet times
  task automatic check_status(int window = -1, int setup = -1, bit in_reset = 0, bit quiet = 1);
    logic [31:0] data;
    read_register(STATUS, data);
    shadow.compare_status(data, window, setup, in_reset, quiet);
  endtask

  task automatic check_offsets();
    for (int p = 0; p < PATCHES; p++) check_register(OFFSET + 16'(4 * p));
  endtask

  // configuration
  task automatic write_coefficient(int word, bit [63:0] value);
    write_register(COEF + 16'(8 * word), value[31:0]);
    write_register(COEF + 16'(8 * word + 4), value[63:32]);
    shadow.coef_known[word] = 1;
    shadow.coef_either[word] = 0;
  endtask

  function automatic bit [63:0] make_coefficient(delay_kind kind, int number);
    bit [23:0] delay;
    bit [23:0] step;
    bit [15:0] accel;
    case (kind)
      LARGEST: begin
        delay = {4'(HISTORY_DEPTH - 2), 20'(generator.range(400000, 650000))};
        step = 24'(generator.range(-100, 100));
        accel = 16'h0;
      end
      BEYOND: begin
        delay = {4'(generator.range(HISTORY_DEPTH - 1, 15)), 20'(generator.next())};
        step = delay[23:20] == 4'd15 ? 24'(-generator.range(0, 256)) : 24'(generator.range(-256, 256));
        accel = 16'h0;
      end
      BELOW_ZERO: begin
        delay = 24'h04_0000;
        step = number % 4 == 3 ? 24'hF8_0000 : 24'(-4096 - generator.range(0, 2048));
        accel = 16'h0;
      end
      default: begin
        delay = {4'd3, 20'(generator.next())};
        step = 24'(generator.range(-512, 511));
        accel = 16'(generator.range(-1, 1));
      end
    endcase
    return {accel, step, delay};
  endfunction

  // slot 4p+q peaks on read port q of patch p, out of range for 18 periods around its centre
  function automatic int peak_centre(int slot);
    return 100 + 120 * slot;
  endfunction

  function automatic int peak_number(int slot);
    int patch;
    int port;
    patch = slot / 4;
    port = slot % 4;
    return 32 * patch + 2 * (4 * ((patch + port) % 4) + port) + (patch + port) % 2;
  endfunction

  // a = -1 LSB makes d rise to 40 LSB above the first out-of-range integer and fall back
  function automatic bit [63:0] peak_coefficient(int centre);
    bit [23:0] delay;
    delay = 24'((HISTORY_DEPTH - 1) * (1 << 20) + 40 - centre * (centre + 1) / 2);
    return {16'hFFFF, 24'(centre), delay};
  endfunction

  task automatic write_coefficients(int index, delay_kind kind0, delay_kind kind1 = NORMAL,
                                    delay_kind kind2 = NORMAL, delay_kind kind3 = NORMAL);
    delay_kind kinds [PATCHES];
    kinds = '{kind0, kind1, kind2, kind3};
    for (int number = 0; number < 128; number++)
      write_coefficient(128 * index + number, make_coefficient(kinds[number / 32], number));
  endtask

  task automatic write_geometry(int near, int far);
    for (int p = 0; p < PATCHES; p++)
      write_register(PATCH_POS + 16'(4 * p), {16'(generator.range(-1600, 1600)), 16'(generator.range(-1600, 1600))});
    for (int e = 0; e < 8; e++) begin
      write_register(SRC_XY + 16'(8 * e), {16'(generator.range(-3200, 3200)), 16'(generator.range(-3200, 3200))});
      write_register(SRC_Z + 16'(8 * e), 32'(16 * generator.range(near, far)));
    end
  endtask

  task automatic write_weights();
    write_register(APOD0, {8'(generator.range(1, 255)), 8'(generator.range(1, 255)), 8'(generator.range(1, 255)), 8'd255});
    write_register(APOD1, generator.next());
  endtask

  task automatic configure(int indices, int last);
    write_geometry(40, 400);
    write_weights();
    for (int index = 0; index < indices; index++) write_coefficients(index, NORMAL);
    write_register(CTRL, {25'h0, 3'(last), 3'h0, 1'b1});
  endtask

  // Both resets are released with the clocks running before they are asserted, so that the assertion is an edge on
  // every reset net. From a random two-state start the register domain would otherwise stay uncleared, because
  // reg_clk is stopped while the register reset holds. The core reset is pulsed from before the first clk edge,
  // since only it disables the tiles' assertion on unknown state. Nothing is checked before the assertion.
  task automatic start_up();
    advance(8);
    release_core_reset();
    advance(16);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_held = 1;
    checking = 1;
    advance(12);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_held = 0;
    core_release_cycle = cycle;
    advance(16);
  endtask

  // asserted delay_ns after the current negedge, released at a negedge
  task automatic assert_core_reset(real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    core_held = 1;
    model.core_reset();
    shadow.offset_value = '{default: 0};
    if (scoreboard.expected.size() != 0)
      bench_fail("bench sequence: core reset with output words outstanding");
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_held = 0;
    core_release_cycle = cycle;
  endtask

  task automatic assert_register_reset(real delay_ns);
    #(delay_ns);
    reg_rst_n = 1'b0;
    shadow.reset();
  endtask

  task automatic register_reset(int hold);
    assert_register_reset(0.41 * period_ns);
    advance(hold);
    reg_rst_n = 1'b1;
  endtask

  // a negedge right after a reg_clk edge
  task automatic register_slot();
    do @(negedge clk); while (!axi.edge_last);
  endtask

  // stimulus tasks are entered at a negedge and set the inputs for the next clk edge
  task automatic trigger(int index, bit accept);
    bit flagged;
    bit accepted;
    int missing;
    accepted = model.trigger(index, shadow.arm, int'(shadow.last_index), core_in_reset(), flagged);
    if (accepted != accept)
      bench_fail($sformatf("bench sequence: trigger %0d is %s by the rules", index, accepted ? "accepted" : "ignored"));
    if (flagged) shadow.expect_trig_ignored = 1;
    if (accepted) begin
      missing = shadow.start_emission(index);
      if (missing >= 0) bench_fail($sformatf("bench sequence: coefficient word %0d was never written", missing));
      emission_seed = vectors_mode ? index : 8 * model.emissions + index;
      $display("%0t ns trigger %0d accepted (first %0b, last %0b, offsets %0d %0d %0d %0d)", $realtime, index,
               model.first, model.last, model.offset[0], model.offset[1], model.offset[2], model.offset[3]);
    end else if (flagged) begin
      $display("%0t ns trigger %0d ignored and flagged", $realtime, index);
    end else begin
      $display("%0t ns trigger %0d ignored", $realtime, index);
    end
    trig_valid = 1'b1;
    trig_index = 3'(index);
    @(negedge clk);
    trig_valid = 1'b0;
    trig_index = 3'(generator.next());
  endtask

  task automatic drive_ignored(int count);
    repeat (count) begin
      smp_valid = 1'b1;
      smp_data = noise();
      if (shadow.arm && !core_in_reset()) shadow.expect_ignored++;
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  // the 256 cycles after a trigger, with optional beats early in setup
  task automatic setup_wait(int ignored = 0);
    for (int count = 1; count <= 256; count++) begin
      if (count >= 2 && count < 2 + ignored) begin
        smp_valid = 1'b1;
        if (shadow.arm) shadow.expect_ignored++;
      end else begin
        smp_valid = 1'b0;
      end
      smp_data = noise();
      @(negedge clk);
    end
    smp_valid = 1'b0;
  endtask

  function automatic void forward_words();
    while (model.words.size() != 0) begin
      if (vectors_mode) model_words.push_back(model.words.pop_front());
      else scoreboard.push(model.words.pop_front());
    end
  endfunction

  // returns in the first cycle after the window
  task automatic drive_window(int gap_permille = 0, int stop = BEATS);
    int depth;
    int beat;
    int gap;
    bit signed [9:0] value;
    for (int number = 0; number < stop; number++) begin
      depth = number / 8;
      beat = number % 8;
      gap = 0;
      if (gap_permille > 0) gap = number == 5003 ? 70 : generator.chance(gap_permille) ? generator.range(1, 4) : 0;
      repeat (gap) begin
        smp_valid = 1'b0;
        smp_data = noise();
        @(negedge clk);
      end
      smp_valid = 1'b1;
      for (int patch = 0; patch < PATCHES; patch++)
        for (int half = 0; half < 2; half++) begin
          value = sample_value(emission_seed, depth, patch, 2 * beat + half);
          smp_data[20 * patch + 10 * half +: 10] = value;
          model.set_sample(patch, 2 * beat + half, value);
        end
      beat_number = number;
      if (beat == 7) begin
        model.end_period();
        forward_words();
      end
      @(negedge clk);
    end
    smp_valid = 1'b0;
    smp_data = noise();
    beat_number = -1;
    if (stop == BEATS) model.end_window();
  endtask

  task automatic run_window(int gap_permille = 0);
    fork
      drive_window(gap_permille);
      begin
        wait (beat_number >= 64);
        check_offsets();
        check_status(1, 0, 0, 0);
      end
    join
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (scoreboard.expected.size() != 0) begin
      advance(1);
      if (out_ready) quiet++;
      if (quiet > 400)
        bench_fail($sformatf("%0d output words missing, next expected %s", scoreboard.expected.size(),
                             scoreboard.describe(scoreboard.expected[0])));
    end
    advance(24);
  endtask

  // background register traffic on registers the emission under test does not use
  task automatic background_traffic();
    logic [31:0] data;
    while (traffic) begin
      case (generator.range(0, 3))
        0: write_register(SRC_XY + 16'(8 * 7), generator.next());
        1: write_register(SRC_Z + 16'(8 * 7), generator.next(), 4'b0011);
        2: check_register(SRC_XY + 16'(8 * 7));
        default: check_register(APOD0 + 16'(4 * generator.range(0, 1)));
      endcase
      advance(generator.range(0, 16));
    end
  endtask

  task automatic poll_status();
    while (polling) begin
      advance(300);
      if (polling) begin
        check_status(-1, -1, 0, 0);
        polls++;
      end
    end
  endtask

  task automatic finish();
    if (scoreboard.expected.size() != 0)
      bench_fail($sformatf("%0d output words never came", scoreboard.expected.size()));
    if (answered_early + answered_after_release > 0)
      $display("COEF accesses open at edge 3 of a core reset: %0d answered by then, %0d after the release",
               answered_early, answered_after_release);
    $display("BENCH PASS");
    $finish;
  endtask

  // tests
  task automatic test_workload();
    realtime start_time;
    real figure;
    start_up();
    configure(2, 1);
    check_configuration();
    advance(8);
    check_status(0, 0);
    polling = 1;
    fork
      poll_status();
    join_none
    trigger(0, 1);
    setup_wait();
    start_time = $realtime;
    run_window();
    advance(3);
    trigger(1, 1);
    scoreboard.restart_figure();
    setup_wait();
    run_window();
    drain();
    polling = 0;
    if (scoreboard.received != BEATS)
      bench_fail($sformatf("%0d words from the last emission, expected %0d", scoreboard.received, BEATS));
    figure = 8.0 * real'(scoreboard.last_cycle - scoreboard.first_cycle) / real'(scoreboard.received - 1);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", scoreboard.last_time);
    $display("FIGURE cycles_per_sample_period %0.3f", figure);
    if (figure > 8.0) bench_fail($sformatf("throughput %0.3f cycles per sample period, limit 8.0", figure));
    if (polls < 50) bench_fail($sformatf("only %0d status polls", polls));
    check_status(0, 0);
    check_register(BEATS_IGNORED);
    check_offsets();
    finish();
  endtask

  task automatic test_idle();
    realtime start_time;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit aborted;
    bit [31:0] old_value;
    bit [31:0] new_value;
    logic [15:0] unmapped [14];
    unmapped = '{16'h000C, 16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0090, 16'h00C0, 16'h00FC, 16'h0100,
                 16'h1000, 16'h4000, 16'h7FFC, 16'hA000, 16'hFFFC};
    start_up();
    write_geometry(40, 400);
    write_weights();
    write_register(CTRL, 32'h0000_0030);
    check_configuration();
    check_offsets();

    // byte strobes
    write_register(APOD1, 32'hA5A5_5A5A, 4'b0101);
    check_register(APOD1);
    write_register(PATCH_POS + 4, 32'h1234_5678, 4'b1000);
    check_register(PATCH_POS + 4);
    write_coefficient(1000, {generator.next(), generator.next()});
    write_register(COEF + 16'(8 * 1000 + 4), 32'hDEAD_BEEF, 4'b0110);
    write_register(COEF + 16'(8 * 1000), 32'h0BAD_CAFE, 4'b1001);
    check_register(COEF + 16'(8 * 1000));
    check_register(COEF + 16'(8 * 1000 + 4));

    // address and data in either order, responses taken late
    for (int order = 0; order < 3; order++)
      for (int hold = 0; hold <= 2; hold += 2) begin
        mbf_bus::write_order = order;
        mbf_bus::write_lag = 2;
        mbf_bus::response_hold = hold;
        write_register(PATCH_POS + 16'(4 * order), generator.next());
        check_register(PATCH_POS + 16'(4 * order));
        write_register(COEF + 16'(8 * 1000 + 2 * hold), generator.next());
        check_register(COEF + 16'(8 * 1000 + 2 * hold));
      end
    mbf_bus::write_order = 0;
    mbf_bus::write_lag = 0;
    mbf_bus::response_hold = 0;

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      write_register(unmapped[i], generator.next());
      check_register(unmapped[i]);
    end
    for (int p = 0; p < PATCHES; p++) write_register(OFFSET + 16'(4 * p), generator.next());
    check_offsets();
    check_configuration();

    // a read and a write of one address presented together
    old_value = shadow.apod[0];
    new_value = generator.next();
    fork
      mbf_bus::write(APOD0, new_value, 4'hF, 0, write_response, aborted);
      mbf_bus::read(APOD0, 0, data, read_response, aborted);
    join
    if (write_response !== OKAY || read_response !== OKAY) bench_fail("same-address read and write: bad response");
    shadow.update(APOD0, new_value, 4'hF);
    if (data !== (axi.read_accepted_cycle < axi.write_accepted_cycle ? old_value : new_value))
      bench_fail($sformatf("read of APOD0 accepted in cycle %0d returned %h, write accepted in cycle %0d",
                           axi.read_accepted_cycle, data, axi.write_accepted_cycle));

    // idle window with samples, triggers and register traffic
    advance(16);
    start_time = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_time);
    traffic = 1;
    fork
      begin
        for (int count = 0; count < 8000; count++) begin
          if (count % 700 == 350) begin
            trigger(generator.range(0, 7), 0);
          end else begin
            smp_valid = generator.chance(900);
            smp_data = noise();
            @(negedge clk);
          end
        end
        smp_valid = 1'b0;
        traffic = 0;
      end
      while (traffic) begin
        case (generator.range(0, 5))
          0: write_register(APOD0 + 16'(4 * generator.range(0, 1)), generator.next());
          1: write_register(PATCH_POS + 16'(4 * generator.range(0, 3)), generator.next());
          2: write_register(SRC_XY + 16'(4 * generator.range(0, 15)), generator.next());
          3: write_register(CTRL, {25'h0, 3'(generator.next()), 4'h0});
          4: check_register(PATCH_POS + 16'(4 * generator.range(0, 3)));
          default: check_register(SRC_XY + 16'(4 * generator.range(0, 15)));
        endcase
        advance(generator.range(4, 40));
      end
    join
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    advance(16);
    check_status(0, 0);
    check_register(BEATS_IGNORED);
    check_offsets();
    check_configuration();

    // an address whose bits [1:0] are not 0 is unmapped, and the aligned word keeps its value
    write_register(APOD1 + 16'h3, generator.next());
    check_register(APOD1 + 16'h1);
    check_register(APOD1);
    write_register(COEF + 16'(8 * 1000 + 6), generator.next(), 4'b1100);
    check_register(COEF + 16'(8 * 1000 + 4));
    check_register(COEF + 16'(8 * 1000 + 6));
    check_register(CTRL + 16'h2);
    finish();
  endtask

  task automatic write_wrap_geometry();
    for (int p = 0; p < PATCHES; p++)
      write_register(PATCH_POS + 16'(4 * p), {16'(16 * 50 * p), 16'(16 * (-300 + 200 * p))});
    write_register(SRC_XY, 32'h0);
    write_register(SRC_Z, 32'(16 * 120));
    write_register(SRC_XY + 8, {16'(16 * 100), 16'(-16 * 1500)});
    write_register(SRC_Z + 8, 32'(16 * 1000));
  endtask

  task automatic test_wrap();
    bit [10:0] first_offsets [PATCHES];
    start_up();
    write_wrap_geometry();
    write_weights();
    write_coefficients(0, NORMAL);
    write_coefficients(1, NORMAL);
    write_register(CTRL, 32'h0000_0011);
    trigger(0, 1);
    first_offsets = model.offset;
    setup_wait();
    run_window();
    advance(3);
    trigger(1, 1);
    for (int p = 0; p < PATCHES; p++)
      if (model.offset[p] == first_offsets[p] || model.offset[p] < 1024)
        bench_fail("bench sequence: wrap offsets do not differ");
    setup_wait();
    run_window();
    drain();
    check_status(0, 0);
    finish();
  endtask

  task automatic test_back_to_back();
    start_up();
    configure(2, 1);
    trigger(0, 1);
    setup_wait();
    fork
      run_window();
      begin
        wait (beat_number == BEATS - 2);
        trigger(1, 0);
      end
    join
    trigger(1, 0);
    trigger(0, 1);
    fork
      setup_wait();
      begin
        check_status(-1, 1);
        write_register(STATUS, 32'h2);
      end
    join
    run_window();
    trigger(1, 1);
    setup_wait();
    run_window();
    drain();
    check_status(0, 0);
    finish();
  endtask

  task automatic run_frame();
    trigger(0, 1);
    setup_wait();
    run_window();
    drain();
  endtask

  task automatic test_max_delay();
    start_up();
    write_geometry(40, 400);
    write_weights();
    write_register(CTRL, 32'h0000_0001);

    // the largest allowed integer delay stays in range
    write_coefficients(0, LARGEST, LARGEST, LARGEST, LARGEST);
    run_frame();
    if (model.range_seen) bench_fail("bench sequence: largest delays went out of range");
    check_status(0, 0);

    // beyond it the oldest pair is read
    write_coefficients(0, BEYOND, BEYOND, BEYOND, BEYOND);
    run_frame();
    check_status(0, 0);
    write_register(STATUS, 32'h4);
    check_status(0, 0);

    // below zero age 0 is read
    write_coefficients(0, BELOW_ZERO, BELOW_ZERO, BELOW_ZERO, BELOW_ZERO);
    run_frame();
    check_status(0, 0);
    write_register(STATUS, 32'h4);

    // one read port of one patch at a time goes out of range, each in a slot of its own
    write_coefficients(0, NORMAL);
    for (int slot = 0; slot < 4 * PATCHES; slot++)
      write_coefficient(peak_number(slot), peak_coefficient(peak_centre(slot)));
    trigger(0, 1);
    setup_wait();
    fork
      drive_window();
      for (int slot = 0; slot < 4 * PATCHES; slot++) begin
        wait (beat_number >= 8 * (peak_centre(slot) - 40));
        check_status(1, 0);
        if (slot == 4 * PATCHES - 1) begin
          // the last slot falls in a register reset, which records no event
          assert_register_reset(0.29 * period_ns);
          wait (beat_number >= 8 * (peak_centre(slot) + 30));
          reg_rst_n = 1'b1;
          model.range_seen = 0;
          advance(8);
          check_status(1, 0);
        end else begin
          wait (beat_number >= 8 * (peak_centre(slot) + 30));
          if (!model.range_seen) bench_fail($sformatf("bench sequence: slot %0d stayed in range", slot));
          check_status(1, 0);
          write_register(STATUS, 32'h4);
        end
      end
    join
    drain();
    check_status(0, 0);
    finish();
  endtask

  task automatic test_config_mid_frame();
    start_up();
    configure(2, 1);

    // writes in the first emission take effect at the second
    trigger(0, 1);
    setup_wait();
    fork
      run_window();
      begin
        wait (beat_number >= 4000);
        write_geometry(100, 600);
        write_weights();
      end
    join
    advance(3);
    trigger(1, 1);
    setup_wait();

    // a register reset in the last emission
    fork
      run_window();
      begin
        wait (beat_number >= 6000);
        register_reset(20);
        advance(4);
        check_configuration();
        check_status(1, 0, 0, 0);
        write_geometry(40, 300);
        write_weights();
        write_register(CTRL, 32'h0000_0011);
      end
    join
    drain();
    check_status(0, 0);

    // a register reset in the first emission ends the frame early
    trigger(0, 1);
    setup_wait();
    fork
      run_window();
      begin
        wait (beat_number >= 3000);
        register_reset(20);
      end
    join
    advance(3);
    trigger(1, 0);
    advance(20);
    check_status(0, 0);
    write_geometry(40, 400);
    write_weights();
    write_register(CTRL, 32'h0000_0001);
    trigger(1, 0);
    advance(20);
    check_status(0, 0);
    write_register(STATUS, 32'h2);
    run_frame();
    check_status(0, 0);
    finish();
  endtask

  // A write that may be cut off by a register reset leaves its half old or new. A write whose response was shown
  // before the fall, which the master then did not take, has been made.
  task automatic write_coefficient_half(int word, int half, bit [31:0] value, bit may_abort, bit immediate = 0);
    logic [1:0] response;
    bit aborted;
    bit [31:0] old_value;
    old_value = shadow.coef[word][32 * half +: 32];
    mbf_bus::write(COEF + 16'(8 * word + 4 * half), value, 4'hF, immediate, response, aborted);
    if (!aborted && response !== OKAY) bench_fail($sformatf("coefficient write %0d: response %b", word, response));
    if (aborted && !may_abort) bench_fail($sformatf("coefficient write %0d was cut off", word));
    shadow.coef[word][32 * half +: 32] = value;
    shadow.coef_other[word][32 * half +: 32] = old_value;
    shadow.coef_either[word][half] = aborted && !mbf_bus::write_answered;
  endtask

  function automatic void compare_coefficient(int word, int half, logic [31:0] data);
    if (data !== shadow.coef[word][32 * half +: 32]
        && !(shadow.coef_either[word][half] && data === shadow.coef_other[word][32 * half +: 32]))
      bench_fail($sformatf("coefficient word %0d half %0d reads %h, expected %h%s", word, half, data,
                           shadow.coef[word][32 * half +: 32], shadow.coef_either[word][half]
                           ? $sformatf(" or %h", shadow.coef_other[word][32 * half +: 32]) : ""));
    shadow.coef[word][32 * half +: 32] = data;
    shadow.coef_either[word][half] = 0;
  endfunction

  task automatic check_coefficient(int word, bit immediate = 0);
    logic [31:0] data [2];
    read_register(COEF + 16'(8 * word), data[0], immediate);
    read_register(COEF + 16'(8 * word + 4), data[1]);
    for (int half = 0; half < 2; half++) compare_coefficient(word, half, data[half]);
  endtask

  // a read that a register reset may cut off
  task automatic read_coefficient_half(int word, int half, bit may_abort, bit immediate = 0);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    mbf_bus::read(COEF + 16'(8 * word + 4 * half), immediate, data, response, aborted);
    if (aborted && !may_abort) bench_fail($sformatf("coefficient read %0d was cut off", word));
    if (!aborted) begin
      if (response !== OKAY) bench_fail($sformatf("coefficient read %0d: response %b", word, response));
      compare_coefficient(word, half, data);
    end
  endtask

  task automatic coefficient_access(bit read, int word, bit may_abort);
    if (read) read_coefficient_half(word, 1, may_abort);
    else write_coefficient_half(word, 1, generator.next(), may_abort);
  endtask

  function automatic longint accepted_cycle(bit read);
    return read ? axi.read_accepted_cycle : axi.write_accepted_cycle;
  endfunction

  function automatic string access_kind(bit read);
    if (read) return "read";
    return "write";
  endfunction

  function automatic longint response_cycle(bit read);
    return read ? axi.read_response_cycle : axi.write_response_cycle;
  endfunction

  // with setup idle a COEF write is answered at the third reg_clk edge after its acceptance and a read at the fourth
  function automatic void check_latency(bit read, string situation);
    longint taken;
    longint expected;
    taken = response_cycle(read) - accepted_cycle(read);
    expected = read ? 8 : 6;
    if (taken != expected)
      bench_fail($sformatf("COEF %s %s answered %0d clk edges after its acceptance, expected %0d",
                           access_kind(read), situation, taken, expected));
  endfunction

  task automatic wait_negedge(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  task automatic release_reset(bit core);
    if (core) begin
      release_core_reset();
    end else begin
      reg_rst_n = 1'b1;
    end
  endtask

  // other words accessed after a release, from its first cycle or after a quiet spell, then the cut-off word read back
  task automatic after_release(bit core, int word, int other, bit quiet, int order);
    longint released;
    released = cycle;
    if (quiet) advance(24);
    mbf_bus::write_order = order;
    mbf_bus::write_lag = 3;
    fork
      read_coefficient_half(other, 1, 0, 1);
      write_coefficient_half(other + 1, 0, generator.next(), 0, 1);
    join
    mbf_bus::write_order = 0;
    mbf_bus::write_lag = 0;
    if (!core && !quiet && axi.read_accepted_cycle != released + 8)
      bench_fail($sformatf("coefficient read from the first cycle accepted at edge %0d after a register reset",
                           axi.read_accepted_cycle - released));
    if (!core && !quiet && order == 0 && axi.write_accepted_cycle != released + 8)
      bench_fail($sformatf("coefficient write from the first cycle accepted at edge %0d after a register reset",
                           axi.write_accepted_cycle - released));
    check_coefficient(word);
    check_coefficient(other);
    check_coefficient(other + 1);
  endtask

  // odd edges take the reset just before the edge, even edges early in the low phase of a reg_phase cycle
  task automatic reset_in_access(bit core, bit read, int word, int other, int edges);
    longint mark;
    longint accepted;
    real delay_ns;
    delay_ns = edges % 2 == 1 ? low_ns - 0.010 : 0.2;
    mark = accepted_cycle(read);
    fork
      coefficient_access(read, word, !core);
      begin
        wait (accepted_cycle(read) != mark);
        accepted = accepted_cycle(read);
        wait (cycle >= accepted + longint'(edges) - 1);
        @(negedge clk);
        if (core) assert_core_reset(delay_ns);
        else assert_register_reset(delay_ns);
        advance(3 + edges % 3);
        release_reset(core);
        after_release(core, word, other, edges > 4, edges % 3);
      end
    join
    advance(8);
  endtask

  // reset asserted 10 ps before the clk edge that lies edges after the write's acceptance
  task automatic reset_near_write(bit core, int word, int edges);
    longint mark;
    longint accepted;
    mark = axi.write_accepted_cycle;
    fork
      write_coefficient_half(word, 1, generator.next(), !core);
      begin
        wait (axi.write_accepted_cycle != mark);
        accepted = axi.write_accepted_cycle;
        wait (cycle >= accepted + longint'(edges) - 1);
        @(negedge clk);
        if (core) assert_core_reset(low_ns - 0.010);
        else assert_register_reset(low_ns - 0.010);
        advance(6);
        if (core) release_core_reset();
        else reg_rst_n = 1'b1;
      end
    join
    advance(20);
  endtask

  // index 0 with nothing else to do, so that its window stays pending until a core reset
  task automatic start_setup(output longint start);
    if (!shadow.arm) write_register(CTRL, 32'h0000_0001);
    register_slot();
    trigger(0, 1);
    start = cycle;
    advance(30);
  endtask

  task automatic clear_window();
    assert_core_reset(0.37 * period_ns);
    advance(6);
    release_core_reset();
    advance(6);
  endtask

  // an access that waited behind setup, cut off lead edges before its answer would come
  task automatic reset_behind_setup(bit core, bit read, int word, int other, int answer, int lead, int hold);
    longint start;
    start_setup(start);
    fork
      coefficient_access(read, word, !core);
      begin
        wait (cycle >= start + longint'(answer - lead));
        @(negedge clk);
        if (core) assert_core_reset(low_ns - 0.010);
        else assert_register_reset(low_ns - 0.010);
        advance(hold);
        release_reset(core);
        after_release(core, word, other, lead % 4 == 3, lead % 3);
      end
    join
    clear_window();
  endtask

  // the register port answers during a core reset, a coefficient access waits for its end
  task automatic core_reset_with_access(int hold, real delay_ns);
    logic [31:0] data;
    assert_core_reset(delay_ns);
    fork
      begin
        advance(hold);
        release_core_reset();
      end
      begin
        advance(12);
        read_register(STATUS, data);
        if (!core_held) bench_fail("a STATUS read in a core reset was answered only after the reset");
        shadow.compare_status(data, -1, -1, 1, 0);
        check_coefficient(generator.range(0, 127));
      end
    join
    advance(10);
    check_status(0, 0, 0, 0);
  endtask

  // A COEF access is first presented for the reg_clk edge that is edge cut of a core reset's assertion. An early fall
  // comes in the high phase, more than the assertion bound before edge 1. A late fall comes 10 ps before edge 0, which
  // then lies between the fall and edge 1 and may already count as edge 1. The access is taken at edge 1 or earlier as
  // in steady operation, and at edge 2 after an early fall. From edge 3 it waits for the release, is taken at the
  // first reg_clk edge after edge 5 of it, which is edge 6 or 7, and is answered as in steady operation. At edge 2
  // after a late fall either may happen.
  bit [1:0] core_accept_edges = 2'b00;
  int second_edge_taken = 0;
  int second_edge_refused = 0;
  task automatic coef_across_core_assertion(bit read, int word, int cut, bit late, int hold);
    longint presented;
    longint released;
    longint accepted;
    longint number;
    register_slot();
    presented = cycle + 8;
    fork
      begin
        wait_negedge(presented - 1);
        if (read) read_coefficient_half(word, 1, 0, 1);
        else write_coefficient_half(word, 1, generator.next(), 0, 1);
      end
      begin
        wait_negedge(presented - cut - 1);
        assert_core_reset(late ? low_ns - 0.010 : low_ns + high_ns / 2.0);
        advance(hold);
        release_core_reset();
        released = cycle;
      end
    join
    accepted = accepted_cycle(read);
    number = presented - core_assert_at;
    if (!late && core_edge_in_window) bench_fail("bench sequence: an early fall with an edge before edge 1");
    if (number <= 1 || (number == 2 && !core_edge_in_window)) begin
      if (accepted != presented)
        bench_fail($sformatf("COEF %s presented for edge %0d of a core reset accepted at edge %0d", access_kind(read),
                             number, accepted - core_assert_at));
    end else if (number == 2 && accepted == presented) begin
      second_edge_taken++;
    end else begin
      if (accepted - released != 6 && accepted - released != 7)
        bench_fail($sformatf("COEF %s presented from edge %0d of a core reset accepted at edge %0d after its release",
                             access_kind(read), number, accepted - released));
      core_accept_edges[accepted - released - 6] = 1'b1;
      check_latency(read, "taken after a core reset");
      if (number == 2) second_edge_refused++;
    end
    advance(4);
  endtask

  task automatic coef_steady(int word);
    write_coefficient_half(word, 1, generator.next(), 0);
    check_latency(0, "with setup idle");
    read_coefficient_half(word, 1, 0);
    check_latency(1, "with setup idle");
  endtask

  // After a register reset, a COEF access and an ordinary one on the other channel are both accepted at edge 8,
  // one presented from the first cycle and the other for edge 8. The COEF write is answered at edge 16 and the
  // read at edge 18. An early fall comes 0.1 ns after the next edge, and acts at the edge after it.
  task automatic access_after_register_reset(bit read, int word, bit late, int hold, bit early = 0);
    longint released;
    assert_register_reset(early ? low_ns + 0.1 : 0.29 * period_ns);
    advance(hold);
    reg_rst_n = 1'b1;
    released = cycle;
    fork
      begin
        if (late) wait_negedge(released + 6);
        if (read) read_coefficient_half(word, 1, 0, 1);
        else write_coefficient_half(word, 1, generator.next(), 0, 1);
      end
      begin
        if (!late) wait_negedge(released + 6);
        if (read) write_register(APOD0, generator.next(), 4'hF, 1);
        else check_register(CTRL, 1);
      end
    join
    if (axi.read_accepted_cycle != released + 8 || axi.write_accepted_cycle != released + 8)
      bench_fail($sformatf("requests after a register reset accepted at edges %0d (read) and %0d (write), not 8",
                           axi.read_accepted_cycle - released, axi.write_accepted_cycle - released));
    if (response_cycle(read) - released != (read ? 18 : 16))
      bench_fail($sformatf("COEF %s accepted at edge 8 after a register reset answered at edge %0d, not %0d",
                           access_kind(read), response_cycle(read) - released, read ? 18 : 16));
  endtask

  // a register reset cuts a COEF access edges after its acceptance, and accesses follow as above
  task automatic cut_by_register_reset(bit cut_read, int cut_word, int edges, bit read, int word, bit late);
    longint mark;
    mark = accepted_cycle(cut_read);
    fork
      coefficient_access(cut_read, cut_word, 1);
      begin
        wait (accepted_cycle(cut_read) != mark);
        wait (cycle >= accepted_cycle(cut_read) + longint'(edges) - 1);
        @(negedge clk);
        access_after_register_reset(read, word, late, 3 + edges % 3);
      end
    join
  endtask

  task automatic test_coef_reset();
    start_up();

    // the ignored-beat count saturates
    write_register(CTRL, 32'h0000_0001);
    drive_ignored(65540);
    advance(8);
    check_register(BEATS_IGNORED);
    write_register(BEATS_IGNORED, 32'h0);
    write_register(CTRL, 32'h0000_0070);
    write_geometry(40, 400);
    write_weights();
    write_coefficients(0, NORMAL);
    for (int word = 512; word < 608; word++) write_coefficient(word, {generator.next(), generator.next()});

    // core resets in a stream of coefficient writes
    fork
      for (int word = 512; word < 544; word++) write_coefficient(word, {generator.next(), generator.next()});
      begin
        advance(40);
        core_reset_with_access(40, 0.37 * period_ns);
        advance(30);
        core_reset_with_access(30, low_ns - 0.010);
      end
    join

    // resets just before the edges that carry one write towards the memory
    for (int edges = 1; edges <= 6; edges++) reset_near_write(1, 576 + edges, edges);
    for (int edges = 1; edges <= 6; edges++) reset_near_write(0, 584 + edges, edges);

    // register resets in a stream of coefficient writes
    fork
      for (int word = 544; word < 576; word++) begin
        write_coefficient_half(word, 0, generator.next(), 1);
        write_coefficient_half(word, 1, generator.next(), 1);
      end
      begin
        advance(60);
        register_reset(8);
        advance(45);
        register_reset(5);
      end
    join

    // accesses that wait behind setup, then a core reset
    write_register(CTRL, 32'h0000_0001);
    trigger(0, 1);
    advance(30);
    fork
      check_coefficient(600);
      write_coefficient_half(601, 1, generator.next(), 0);
      begin
        advance(20);
        assert_core_reset(0.37 * period_ns);
        advance(30);
        release_core_reset();
      end
    join

    // the same with a register reset
    advance(20);
    trigger(0, 1);
    advance(30);
    fork
      write_coefficient_half(602, 0, generator.next(), 1);
      begin
        advance(20);
        register_reset(20);
      end
    join
    advance(20);

    // resets at each edge of a coefficient access, then other words from the first cycle after the release
    clear_window();
    for (int word = 640; word < 768; word++) write_coefficient(word, {generator.next(), generator.next()});
    for (int kind = 0; kind < 4; kind++)
      for (int edges = 1; edges <= 8; edges++)
        reset_in_access(kind / 2, kind % 2, 640 + 8 * kind + edges - 1, 672 + 16 * kind + 2 * (edges - 1), edges);

    // the same at the end of a wait behind setup, timed from an undisturbed access
    for (int kind = 0; kind < 4; kind++) begin
      longint start;
      int answer;
      start_setup(start);
      coefficient_access(kind % 2, 736 + kind, 0);
      answer = int'(cycle - start);
      clear_window();
      for (int lead = 1; lead <= 10; lead++)
        reset_behind_setup(kind / 2, kind % 2, 740 + kind, 744 + 2 * (lead % 8), answer, lead, 4);
      for (int lead = 20; lead <= 100; lead += 20)
        reset_behind_setup(kind / 2, kind % 2, 740 + kind, 760 + lead / 20, answer, lead, 10);
    end

    // read back
    for (int word = 0; word < 128; word++) check_coefficient(word);
    for (int word = 512; word < 608; word++) check_coefficient(word);
    for (int word = 640; word < 768; word++) check_coefficient(word);
    check_status(-1, -1, 0);
    finish();
  endtask

  task automatic test_core_reset();
    start_up();
    configure(2, 1);
    traffic = 1;
    fork
      background_traffic();
    join_none
    trigger(0, 1);
    setup_wait();
    fork
      drive_window(0, 8000);
      begin
        wait (beat_number >= 4000);
        trigger(1, 0);
      end
    join

    // core reset in mid-traffic
    assert_core_reset(0.37 * period_ns);
    advance(12);
    check_status(-1, -1, 1, 0);
    check_offsets();
    write_register(STATUS, 32'h2);
    check_status(-1, -1, 1, 0);
    advance(30);
    traffic = 0;
    mbf_bus::idle();
    register_slot();

    // the core takes inputs from the third edge after the release
    release_core_reset();
    fork
      begin
        trigger(0, 0);
        trigger(0, 0);
        advance(1);
        trigger(0, 1);
      end
      drive_ignored(4);
      check_coefficient(5, 1);
      write_register(SRC_XY + 16'(8 * 7), generator.next(), 4'hF, 1);
    join
    fork
      setup_wait();
      begin
        check_status(-1, -1);
        write_register(STATUS, 32'h2);
      end
    join

    // the next frame starts from zero
    run_window();
    advance(3);
    trigger(1, 1);
    setup_wait();
    run_window();
    drain();
    check_status(0, 0);
    check_register(BEATS_IGNORED);

    // an index other than 0 in the first cycle is refused and flagged
    assert_core_reset(0.52 * period_ns);
    advance(10);
    release_core_reset();
    fork
      begin
        trigger(1, 0);
        trigger(1, 0);
        trigger(1, 0);
      end
      drive_ignored(3);
    join
    advance(10);
    check_status(0, 0);
    check_register(BEATS_IGNORED);

    // COEF accesses presented across the assertion of core resets, each word written and read back, and released
    // in either reg_clk phase
    coef_steady(320);
    for (int cut = -2; cut <= 5; cut++)
      for (int late = 0; late < 2; late++) begin
        coef_across_core_assertion(0, 302 + cut, cut, late, 8 + (cut + 2 + late) % 4);
        coef_across_core_assertion(1, 302 + cut, cut, late, 9 + (cut + 2 + late) % 4);
      end
    if (core_accept_edges != 2'b11) bench_fail("bench sequence: core resets released in one reg_clk phase only");
    $display("COEF accesses at edge 2 of a core reset with an edge before edge 1: %0d taken, %0d refused",
             second_edge_taken, second_edge_refused);
    if (answered_after_release == 0) bench_fail("bench sequence: no COEF access was held over a core reset");
    coef_steady(321);
    check_status(0, 0, 0, 0);

    // test_mode changes only while both resets are asserted. It bypasses the
    // synchronizers, so the first edge after a release takes a trigger.
    assert_core_reset(0.37 * period_ns);
    assert_register_reset(0.0);
    advance(4);
    test_mode = 1'b1;
    advance(4);
    reg_rst_n = 1'b1;
    advance(4);
    write_geometry(40, 400);
    write_weights();
    write_register(CTRL, 32'h0000_0001);
    release_core_reset();
    core_release_cycle = cycle - 2;
    trigger(0, 1);
    advance(20);
    check_status(-1, 1);
    assert_core_reset(0.37 * period_ns);
    advance(10);
    release_core_reset();
    core_release_cycle = cycle - 2;
    advance(10);
    check_status(0, 0);
    register_reset(10);
    advance(2);
    check_configuration();
    check_status(0, 0);

    // coefficient accesses from the first cycle after a register reset in test mode
    for (int hold = 3; hold <= 6; hold++) begin
      assert_register_reset(0.37 * period_ns);
      advance(hold);
      reg_rst_n = 1'b1;
      fork
        check_coefficient(5 + hold, 1);
        write_coefficient_half(20 + hold, hold % 2, generator.next(), 0, 1);
      join
      check_coefficient(20 + hold);
    end
    assert_core_reset(0.37 * period_ns);
    assert_register_reset(0.0);
    advance(4);
    test_mode = 1'b0;
    advance(4);
    reg_rst_n = 1'b1;
    release_core_reset();
    advance(10);
    check_status(0, 0);

    // a trigger with index 0 in the third cycle starts setup at once
    write_geometry(40, 400);
    write_weights();
    write_register(CTRL, 32'h0000_0001);
    assert_core_reset(0.37 * period_ns);
    advance(10);
    release_core_reset();
    advance(2);
    trigger(0, 1);
    setup_wait();
    run_window();
    drain();
    check_status(0, 0);
    finish();
  endtask

  task automatic test_reg_reset();
    longint release_cycle;
    start_up();
    configure(1, 0);
    trigger(0, 1);
    setup_wait();
    fork
      run_window();
      begin
        wait (beat_number >= 3000);
        trigger(1, 0);
        traffic = 1;
        background_traffic();
      end
      begin
        wait (beat_number >= 5000);
        traffic = 0;
        wait (beat_number >= 6000);
        mbf_bus::idle();
        assert_register_reset(0.29 * period_ns);
        advance(24);

        // accesses in the first cycle after the reset wait for ready
        reg_rst_n = 1'b1;
        release_cycle = cycle;
        fork
          check_register(CTRL, 1);
          write_register(APOD0, generator.next(), 4'hF, 1);
        join
        if (axi.read_accepted_cycle != release_cycle + 8 || axi.write_accepted_cycle != release_cycle + 8)
          bench_fail($sformatf("requests from the first cycle after a register reset accepted at edges %0d and %0d",
                               axi.read_accepted_cycle - release_cycle, axi.write_accepted_cycle - release_cycle));
        check_configuration();
        check_status(1, 0, 0, 0);
        check_register(BEATS_IGNORED);

        // COEF accesses at edge 8, after an idle reset and after one that cuts another access
        coef_steady(900);
        for (int late = 0; late < 2; late++) begin
          access_after_register_reset(0, 901 + late, late, 4 + late);
          access_after_register_reset(1, 901 + late, late, 6 - late);
        end

        // early falls in either reg_clk phase
        for (int phase = 0; phase < 2; phase++) begin
          register_slot();
          advance(phase);
          access_after_register_reset(0, 904, phase, 4, 1);
          register_slot();
          advance(phase);
          access_after_register_reset(1, 904, phase, 5, 1);
        end
        for (int edges = 1; edges <= 7; edges++) write_coefficient_half(910 + edges, 1, generator.next(), 0);
        for (int edges = 1; edges <= 7; edges++)
          cut_by_register_reset(0, 910 + edges, edges, edges % 2, edges % 2 ? 64 + edges : 930 + edges, edges > 3);
        for (int edges = 1; edges <= 15; edges += 2)
          cut_by_register_reset(1, 80 + edges, edges, edges % 4 == 1, edges % 4 == 1 ? 100 + edges : 940 + edges,
                                edges > 7);
        coef_steady(903);
        for (int edges = 1; edges <= 7; edges++) begin
          read_coefficient_half(910 + edges, 1, 0);
          if (edges % 2 == 0) read_coefficient_half(930 + edges, 1, 0);
        end
        for (int edges = 3; edges <= 15; edges += 4) read_coefficient_half(940 + edges, 1, 0);
        check_status(1, 0, 0, 0);
      end
    join
    drain();
    check_status(0, 0);
    finish();
  endtask

  task automatic test_backpressure();
    start_up();
    configure(1, 0);
    scoreboard.subsequence = 1;
    trigger(0, 1);
    setup_wait();
    fork
      run_window();
      begin
        wait (beat_number >= 800);
        repeat (6) begin
          advance(generator.range(60, 200));
          out_ready = 1'b0;
          advance(generator.range(60, 300));
          out_ready = 1'b1;
          scoreboard.expect_burst();
        end
        repeat (3000) begin
          out_ready = generator.chance(500);
          advance(1);
        end

        // words dropped while the register domain is in reset are not recorded
        out_ready = 1'b0;
        advance(100);
        assert_register_reset(0.29 * period_ns);
        advance(400);
        out_ready = 1'b1;
        advance(20);
        reg_rst_n = 1'b1;
        advance(8);
        check_status(1, 0, 0, 0);
        out_ready = 1'b0;
        advance(1000);
        repeat (2000) begin
          out_ready = generator.chance(800);
          advance(1);
        end
        out_ready = 1'b1;
      end
    join
    drain();
    $display("backpressure: %0d words delivered, %0d dropped", scoreboard.received, scoreboard.skipped);
    if (scoreboard.skipped == 0) bench_fail("no word was dropped");
    if (scoreboard.bursts_checked != 6) bench_fail("queue depth checks did not run");
    shadow.expect_overflow = 1;
    check_status(0, 0);
    write_register(STATUS, 32'h1);
    check_status(0, 0);
    finish();
  endtask

  task automatic test_frames();
    start_up();
    configure(2, 1);

    // beats outside a window are counted, gaps inside it change nothing
    advance(16);
    drive_ignored(40);
    trigger(0, 1);
    setup_wait(100);
    run_window(30);
    advance(4);
    trigger(3, 0);
    advance(4);
    trigger(1, 0);
    advance(20);
    check_status(0, 0);
    check_register(BEATS_IGNORED);
    if (shadow.expect_ignored != 140) bench_fail("bench sequence: ignored beats miscounted");
    write_register(STATUS, 32'h2);
    write_register(BEATS_IGNORED, 32'h0);

    // a lost trigger, then index 0
    trigger(0, 1);
    setup_wait();
    fork
      run_window(30);
      begin
        wait (beat_number == BEATS - 2);
        trigger(1, 0);
      end
    join
    advance(4);
    trigger(0, 1);
    setup_wait();
    run_window(30);
    advance(4);
    trigger(1, 1);
    setup_wait();
    run_window();
    drain();
    check_status(0, 0);
    write_register(STATUS, 32'h2);

    // one-emission frames back to back, with patch 2 at the source so that its last period lands in the image
    write_register(CTRL, 32'h0000_0001);
    write_register(SRC_XY, shadow.position[2]);
    write_register(SRC_Z, 32'h0);
    trigger(0, 1);
    setup_wait();
    fork
      run_window();
      begin
        wait (beat_number >= 9000);
        write_weights();
      end
    join
    trigger(0, 1);
    setup_wait();
    run_window();
    drain();
    advance(4);
    trigger(1, 0);
    advance(20);
    check_status(0, 0);
    check_register(BEATS_IGNORED);
    finish();
  endtask

  task automatic test_vectors();
    string regs_path;
    string expected_path;
    int file;
    string text;
    bit [47:0] line;
    bit [31:0] word;
    bit [47:0] writes [$];
    bit [31:0] words [$];
    regs_path = "tests/cases/vectors/regs.hex";
    expected_path = "tests/cases/vectors/expected.hex";

    // vector files, where lines starting with // are comments
    file = $fopen(regs_path, "r");
    if (file == 0) bench_fail($sformatf("%s is missing", regs_path));
    line = '0;
    while (line != 48'hFFFF_FFFF_FFFF) begin
      if ($fgets(text, file) == 0) bench_fail($sformatf("%s ends without its end line", regs_path));
      if (text.len() < 12 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", line) != 1) bench_fail($sformatf("%s: cannot read %s", regs_path, text));
      if (line != 48'hFFFF_FFFF_FFFF) writes.push_back(line);
    end
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) bench_fail($sformatf("%s is missing", expected_path));
    word = '0;
    while (word != 32'hFFFF_FFFF) begin
      if ($fgets(text, file) == 0) bench_fail($sformatf("%s ends without its end line", expected_path));
      if (text.len() < 8 || text.substr(0, 1) == "//") continue;
      if ($sscanf(text, "%h", word) != 1) bench_fail($sformatf("%s: cannot read %s", expected_path, text));
      if (word != 32'hFFFF_FFFF) words.push_back(word);
    end
    $fclose(file);
    if (words.size() != BEATS) bench_fail($sformatf("%s holds %0d words, not %0d", expected_path, words.size(), BEATS));

    // frame
    start_up();
    foreach (writes[i]) begin
      write_register(writes[i][47:32], writes[i][31:0]);
      if (writes[i][47:32] >= COEF) shadow.coef_known[10'((writes[i][47:32] - COEF) >> 3)] = 1;
    end
    if (!shadow.arm || shadow.last_index != 1) write_register(CTRL, 32'h0000_0011);
    vectors_mode = 1;
    foreach (words[i]) scoreboard.push(words[i]);
    trigger(0, 1);
    setup_wait();
    drive_window();
    advance(3);
    trigger(1, 1);
    setup_wait();
    drive_window();
    drain();
    foreach (words[i])
      if (model_words[i] !== words[i])
        bench_fail($sformatf("reference model and %s differ at word %0d: %s against %s", expected_path, i,
                             scoreboard.describe(model_words[i]), scoreboard.describe(words[i])));
    check_status(0, 0);
    finish();
  endtask

  initial begin
    int seed;
    model = new();
    shadow = new(model);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    generator = new(seed);
    void'($value$plusargs("test=%s", test_name));
    #(0.5);
    rst_n = 1'b0;
    core_held = 1;
    @(negedge clk);
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "wrap": test_wrap();
      "back_to_back": test_back_to_back();
      "max_delay": test_max_delay();
      "config_mid_frame": test_config_mid_frame();
      "coef_reset": test_coef_reset();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "backpressure": test_backpressure();
      "frames": test_frames();
      "vectors": test_vectors();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
