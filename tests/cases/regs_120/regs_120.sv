// the 104 MHz grade's register interface against the 120 MHz grade's, both
// fed by the design's clock and reset block. the former is read under the name
// mbf_regs_104 with its registers exposed as extra outputs.
module regs_120_miter #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_rst_n,
  input  logic             scan_en,
  input  logic             core_ready,
  input  logic             reg_ready,
  input  logic             s_axi_awvalid,
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  input  logic             s_axi_bready,
  input  logic             s_axi_arvalid,
  input  logic [15:0]      s_axi_araddr,
  input  logic             s_axi_rready,
  input  logic             overflow_event,
  input  logic             trig_ignored_event,
  input  logic             range_event,
  input  logic             beat_ignored_event,
  input  logic             window_busy,
  input  logic             setup_running,
  input  logic [43:0]      offsets,
  input  logic             coef_ack,
  input  logic [31:0]      coef_rdata
);

  // clocks and resets
  logic reg_clk;
  logic reg_edge;
  logic divider_rst_n;
  logic register_rst_n;
  logic config_rst_n;

  mbf_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (TEST_MODE),
    .scan_en        (TEST_MODE && scan_en),
    .reg_clk        (reg_clk),
    .reg_phase      (),
    .reg_edge       (reg_edge),
    .core_rst_n     (),
    .core_ready     (),
    .divider_rst_n  (divider_rst_n),
    .register_rst_n (register_rst_n),
    .config_rst_n   (config_rst_n),
    .reg_ready      ()
  );

  // outputs
  typedef struct packed {
    logic             awready;
    logic             wready;
    logic             bvalid;
    logic [1:0]       bresp;
    logic             arready;
    logic             rvalid;
    logic [31:0]      rdata;
    logic [1:0]       rresp;
    logic             armed;
    logic [2:0]       last_index;
    logic [63:0]      weights;
    logic [3:0][31:0] patch_position;
    logic [7:0][47:0] source_position;
    logic             coef_req;
    logic             coef_write;
    logic [9:0]       coef_addr;
    logic             coef_half;
    logic [31:0]      coef_wdata;
    logic [3:0]       coef_wstrb;
  } ports_t;

  ports_t old_ports;
  ports_t new_ports;

  // registers of the older module
  typedef struct packed {
    logic        overflow_hold;
    logic        trig_ignored_hold;
    logic        range_hold;
    logic [1:0]  beat_hold;
    logic [1:0]  drop_hold;
    logic        aw_held;
    logic        w_held;
    logic [15:0] aw_addr_held;
    logic [31:0] w_data_held;
    logic [3:0]  w_strb_held;
    logic        write_wait;
    logic        read_stage;
    logic        read_wait;
    logic [15:0] ar_addr_held;
    logic        status_overflow;
    logic        status_trig_ignored;
    logic        status_range;
    logic [15:0] beats_ignored;
    logic [15:0] words_dropped;
  } state_t;

  state_t old_state;
  state_t new_state;
  logic   old_write_wait_copy;
  logic   old_read_wait_copy;

  mbf_regs_104 u_old (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .register_rst_n      (register_rst_n),
    .divider_rst_n       (divider_rst_n),
    .config_rst_n        (config_rst_n),
    .reg_edge            (reg_edge),
    .core_ready          (core_ready),
    .reg_ready           (reg_ready),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (old_ports.awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (old_ports.wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (old_ports.bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (old_ports.bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (old_ports.arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (old_ports.rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (old_ports.rdata),
    .s_axi_rresp         (old_ports.rresp),
    .armed               (old_ports.armed),
    .last_index          (old_ports.last_index),
    .weights             (old_ports.weights),
    .patch_position      (old_ports.patch_position),
    .source_position     (old_ports.source_position),
    .overflow_event      (overflow_event),
    .trig_ignored_event  (trig_ignored_event),
    .range_event         (range_event),
    .beat_ignored_event  (beat_ignored_event),
    .window_busy         (window_busy),
    .setup_running       (setup_running),
    .offsets             (offsets),
    .coef_req            (old_ports.coef_req),
    .coef_write          (old_ports.coef_write),
    .coef_addr           (old_ports.coef_addr),
    .coef_half           (old_ports.coef_half),
    .coef_wdata          (old_ports.coef_wdata),
    .coef_wstrb          (old_ports.coef_wstrb),
    .coef_ack            (coef_ack),
    .coef_rdata          (coef_rdata),
    .overflow_hold       (old_state.overflow_hold),
    .trig_ignored_hold   (old_state.trig_ignored_hold),
    .range_hold          (old_state.range_hold),
    .beat_hold           (old_state.beat_hold),
    .drop_hold           (old_state.drop_hold),
    .aw_held             (old_state.aw_held),
    .w_held              (old_state.w_held),
    .aw_addr_held        (old_state.aw_addr_held),
    .w_data_held         (old_state.w_data_held),
    .w_strb_held         (old_state.w_strb_held),
    .write_wait          (old_state.write_wait),
    .read_stage          (old_state.read_stage),
    .read_wait           (old_state.read_wait),
    .ar_addr_held        (old_state.ar_addr_held),
    .status_overflow     (old_state.status_overflow),
    .status_trig_ignored (old_state.status_trig_ignored),
    .status_range        (old_state.status_range),
    .beats_ignored       (old_state.beats_ignored),
    .words_dropped       (old_state.words_dropped),
    .write_wait_copy     (old_write_wait_copy),
    .read_wait_copy      (old_read_wait_copy)
  );

  mbf_regs u_new (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .register_rst_n     (register_rst_n),
    .divider_rst_n      (divider_rst_n),
    .config_rst_n       (config_rst_n),
    .reg_edge           (reg_edge),
    .core_ready         (core_ready),
    .reg_ready          (reg_ready),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (new_ports.awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (new_ports.wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (new_ports.bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (new_ports.bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (new_ports.arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (new_ports.rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (new_ports.rdata),
    .s_axi_rresp        (new_ports.rresp),
    .armed              (new_ports.armed),
    .last_index         (new_ports.last_index),
    .weights            (new_ports.weights),
    .patch_position     (new_ports.patch_position),
    .source_position    (new_ports.source_position),
    .overflow_event     (overflow_event),
    .trig_ignored_event (trig_ignored_event),
    .range_event        (range_event),
    .beat_ignored_event (beat_ignored_event),
    .window_busy        (window_busy),
    .setup_running      (setup_running),
    .offsets            (offsets),
    .coef_req           (new_ports.coef_req),
    .coef_write         (new_ports.coef_write),
    .coef_addr          (new_ports.coef_addr),
    .coef_half          (new_ports.coef_half),
    .coef_wdata         (new_ports.coef_wdata),
    .coef_wstrb         (new_ports.coef_wstrb),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata)
  );

  assign new_state = '{
    overflow_hold:       u_new.overflow_hold,
    trig_ignored_hold:   u_new.trig_ignored_hold,
    range_hold:          u_new.range_hold,
    beat_hold:           u_new.beat_hold,
    drop_hold:           u_new.drop_hold,
    aw_held:             u_new.aw_held,
    w_held:              u_new.w_held,
    aw_addr_held:        u_new.aw_addr_held,
    w_data_held:         u_new.w_data_held,
    w_strb_held:         u_new.w_strb_held,
    write_wait:          u_new.write_wait,
    read_stage:          u_new.read_stage,
    read_wait:           u_new.read_wait,
    ar_addr_held:        u_new.ar_addr_held,
    status_overflow:     u_new.status_overflow,
    status_trig_ignored: u_new.status_trig_ignored,
    status_range:        u_new.status_range,
    beats_ignored:       u_new.beats_ignored,
    words_dropped:       u_new.words_dropped
  };

  // power-up: the reset pin is low until the first clk edge, and the registers
  // without a reset start with the same contents in both modules
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reg_rst_n);
      assume (old_state == new_state);
      assume (old_ports == new_ports);
      assume (old_write_wait_copy == u_new.write_wait_copy && old_read_wait_copy == u_new.read_wait_copy);
    end
  end

  // The reset pin is held low until reg_clk's gate has closed, as the
  // specification's shortest pulse of one reg_clk period ensures: the divider
  // is cleared at the first clk edge in the pulse, and its gate's latch takes
  // the 0 in the low phase after it.
  always_comb begin
    if (reg_rst_n && !divider_rst_n && !u_clock_reset.u_divider_reset.stage1) begin
      assume (!u_clock_reset.u_reg_clock_gate.u_gate.enable);
    end
  end

  // the present ready expressions on the registers of the new module
  logic write_busy;
  logic read_busy;
  logic aw_open;
  logic w_open;
  logic ar_open;

  assign write_busy = u_new.write_wait || (u_new.coef_req && u_new.coef_write) || u_new.s_axi_bvalid;
  assign read_busy = u_new.read_stage || u_new.read_wait || (u_new.coef_req && !u_new.coef_write) || u_new.s_axi_rvalid;
  assign aw_open = register_rst_n && !u_new.aw_held && !write_busy;
  assign w_open = register_rst_n && !u_new.w_held && !write_busy;
  assign ar_open = register_rst_n && !read_busy;

  // in test mode the pin releases the domain between edges, and the new ready
  // outputs stay low up to the first reg_clk edge after it, where no request
  // may then be presented
  logic edge_seen;
  logic fresh;

  always_ff @(posedge reg_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      edge_seen <= 1'b0;
    end else begin
      edge_seen <= 1'b1;
    end
  end

  assign fresh = TEST_MODE && register_rst_n && !edge_seen;

  always_comb begin
    if (fresh) begin
      assume (!s_axi_awvalid && !s_axi_wvalid && !s_axi_arvalid);
    end
  end

  ports_t old_seen;
  ports_t new_seen;

  // The window's direction and address are read only with its request, and
  // its data only with a write request. The new module may load them from a
  // copy of a waiting flag that a reset left set while no request is raised,
  // so they are compared only where they are read.
  always_comb begin
    old_seen = old_ports;
    new_seen = new_ports;
    if (fresh) begin
      old_seen.awready = 1'b0;
      old_seen.wready = 1'b0;
      old_seen.arready = 1'b0;
    end
    if (!old_ports.coef_req && !new_ports.coef_req) begin
      old_seen.coef_write = 1'b0;
      old_seen.coef_addr = '0;
      old_seen.coef_half = 1'b0;
      new_seen.coef_write = 1'b0;
      new_seen.coef_addr = '0;
      new_seen.coef_half = 1'b0;
    end
    if (!(old_ports.coef_req && old_ports.coef_write) && !(new_ports.coef_req && new_ports.coef_write)) begin
      old_seen.coef_wdata = '0;
      old_seen.coef_wstrb = '0;
      new_seen.coef_wdata = '0;
      new_seen.coef_wstrb = '0;
    end
  end

  // ports equal at every step, with the invariants that carry the induction.
  // the divider is clear once a clk edge has seen its reset, which the first
  // stage of its synchronizer shows while the reset holds.
  always_comb begin
    divider_cleared: assert (!(u_clock_reset.u_divider_reset.stage1 && !divider_rst_n && u_clock_reset.divider));
    ports_equal: assert (old_seen == new_seen);
    state_equal: assert (old_state == new_state);
    aw_open_equal: assert (u_new.aw_open == (aw_open && !fresh));
    w_open_equal: assert (u_new.w_open == (w_open && !fresh));
    ar_open_equal: assert (u_new.ar_open == (ar_open && !fresh));
    write_copy: assert (u_new.write_wait_copy == u_new.write_wait || (!u_new.write_wait && !u_new.read_wait));
    read_copy: assert (u_new.read_wait_copy == u_new.read_wait || (!u_new.write_wait && !u_new.read_wait));
    copies_equal: assert (old_write_wait_copy == u_new.write_wait_copy && old_read_wait_copy == u_new.read_wait_copy);
    if (!TEST_MODE) begin
      release_copy: assert (u_new.register_release == u_clock_reset.u_register_reset.stage1);
      release_order: assert (divider_rst_n || !register_rst_n);
      divider_stages: assert (u_clock_reset.u_divider_reset.stage1 || !u_clock_reset.u_divider_reset.stage2);
      register_stages: assert (u_clock_reset.u_register_reset.stage1 || !u_clock_reset.u_register_reset.stage2);
    end
  end

  // traces that the proof must not exclude
  logic released = 1'b0;
  logic second_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (register_rst_n) begin
      released <= 1'b1;
    end
    if (released && !reg_rst_n) begin
      second_reset <= 1'b1;
    end
  end

  always_comb begin
    ready_after_reset: cover (started && new_ports.awready && new_ports.wready && new_ports.arready);
    window_write_taken: cover (u_new.write_wait && s_axi_awaddr[15] && core_ready);
    window_read_answered: cover (new_ports.rvalid && new_ports.rdata == coef_rdata && coef_rdata != '0);
    reset_with_request: cover (u_new.coef_req && !register_rst_n && divider_rst_n);
    held_at_second_reset: cover (second_reset && !register_rst_n && u_new.coef_req && u_new.coef_write);
    ready_after_second_reset: cover (second_reset && register_rst_n && new_ports.wready);
  end

endmodule
