module mbf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        smp_valid,
  input  logic [79:0] smp_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        reg_phase,
  input  logic        trig_valid,
  input  logic [2:0]  trig_index,
  input  logic        scan_en,
  input  logic        test_mode,
  // scan_in[1:0] feeds the top's own chains, which are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // clocks and resets
  logic reg_clk;
  logic reg_edge;
  logic core_rst_n;
  logic core_ready;
  logic divider_rst_n;
  logic register_rst_n;
  logic config_rst_n;
  logic reg_ready;

  mbf_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .reg_clk        (reg_clk),
    .reg_phase      (reg_phase),
    .reg_edge       (reg_edge),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .divider_rst_n  (divider_rst_n),
    .register_rst_n (register_rst_n),
    .config_rst_n   (config_rst_n),
    .reg_ready      (reg_ready)
  );

  // trigger input registers
  logic       trig_valid_pin;
  logic [2:0] trig_index_pin;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_valid_pin <= 1'b0;
      trig_index_pin <= '0;
    end else begin
      trig_valid_pin <= trig_valid;
      trig_index_pin <= trig_index;
    end
  end

  // signals between the units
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
  logic             coef_ack;
  logic [31:0]      coef_rdata;
  logic             setup_running;
  logic             trig_ignored;
  logic             setup_clk_en;
  logic [3:0]       coef_valid;
  logic [4:0]       coef_index;
  logic [63:0]      coef_data;
  logic [63:0]      coef_apod;
  logic             apply;
  logic [43:0]      offsets;
  logic             first_emission;
  logic             last_emission;
  logic             emis_start;
  logic             emis_pending;
  logic             emis_open;
  logic             beat_ignored;
  logic [3:0]       wr_valid;
  logic [3:0]       wr_first;
  logic [79:0]      wr_data;
  logic             feeder_busy;
  logic [3:0]       sum_valid;
  logic [3:0]       sum_beam;
  logic [47:0]      sum_data;
  logic [3:0]       sum_range;
  logic             drained;
  logic             drained_copy;
  logic             push_valid;
  logic [31:0]      push_data;
  logic             compound_busy;
  logic             overflow;
  logic             queue_busy;
  logic             window_busy;
  logic             range_event;

  mbf_edge_check #(
    .WIDTH (1 + 3 + 64 + 128 + 384)
  ) u_config_check (
    .clk       (clk),
    .start     (reg_ready),
    .test_mode (test_mode),
    .value     ({armed, last_index, weights, patch_position, source_position})
  );

  assign window_busy = emis_pending || emis_open;
  assign range_event = |(sum_valid & sum_range);

  // register interface
  mbf_regs u_regs (
    .clk                (clk),
    .reg_clk            (reg_clk),
    .register_rst_n     (register_rst_n),
    .divider_rst_n      (divider_rst_n),
    .config_rst_n       (config_rst_n),
    .reg_edge           (reg_edge),
    .core_ready         (core_ready),
    .reg_ready          (reg_ready),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .armed              (armed),
    .last_index         (last_index),
    .weights            (weights),
    .patch_position     (patch_position),
    .source_position    (source_position),
    .overflow_event     (overflow),
    .trig_ignored_event (trig_ignored),
    .range_event        (range_event),
    .beat_ignored_event (beat_ignored),
    .window_busy        (window_busy),
    .setup_running      (setup_running),
    .offsets            (offsets),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_half          (coef_half),
    .coef_wdata         (coef_wdata),
    .coef_wstrb         (coef_wstrb),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata)
  );

  // emission setup with the coefficient memory
  logic setup_clk;

  mbf_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_clk_en),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  // The coefficient memory's clock has a gate of its own with setup's enable.
  // The layout takes its input from an earlier point of the clock tree, which
  // gives the memory's read data the time that its access needs.
  logic memory_clk;

  mbf_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (setup_clk_en),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  mbf_setup u_setup (
    .clk             (clk),
    .gated_clk       (setup_clk),
    .memory_clk      (memory_clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .reg_ready       (reg_ready),
    .reg_edge        (reg_edge),
    .trig_valid      (trig_valid_pin),
    .trig_index      (trig_index_pin),
    .armed           (armed),
    .last_index      (last_index),
    .weights         (weights),
    .patch_position  (patch_position),
    .source_position (source_position),
    .window_busy     (window_busy),
    .drained         (drained),
    .drained_copy    (drained_copy),
    .running         (setup_running),
    .trig_ignored    (trig_ignored),
    .clk_en          (setup_clk_en),
    .coef_valid      (coef_valid),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .coef_apod       (coef_apod),
    .apply           (apply),
    .offsets         (offsets),
    .first_emission  (first_emission),
    .last_emission   (last_emission),
    .emis_start      (emis_start),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_half       (coef_half),
    .coef_wdata      (coef_wdata),
    .coef_wstrb      (coef_wstrb),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata)
  );

  // feeder
  logic feeder_clk;
  logic feeder_clk_en;
  logic feeder_holding;

  assign feeder_clk_en = armed || emis_start || window_busy || feeder_busy || feeder_holding || beat_ignored || !core_ready;

  mbf_clock_gate u_feeder_gate (
    .clk         (clk),
    .enable      (feeder_clk_en),
    .test_enable (scan_en),
    .gated_clk   (feeder_clk)
  );

  mbf_feeder u_feeder (
    .clk          (feeder_clk),
    .rst_n        (core_rst_n),
    .armed        (armed),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .emis_start   (emis_start),
    .emis_pending (emis_pending),
    .emis_open    (emis_open),
    .beat_ignored (beat_ignored),
    .wr_valid     (wr_valid),
    .wr_first     (wr_first),
    .wr_data      (wr_data),
    .busy         (feeder_busy),
    .holding      (feeder_holding)
  );

  // patch tiles, clocked from setup until the last sum is written
  // every root gate is held open in a core reset and a few cycles after it, because
  // flops behind a closed gate miss a reset that shows no falling edge, as in a
  // simulation that starts from zero. the bank enables also clear synchronously then.
  logic [3:0] tile_clk_en;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_clk_en <= '1;
    end else begin
      tile_clk_en <= {4{setup_running || window_busy || feeder_busy || !drained || !core_ready}};
    end
  end

  mbf_tile u_tile0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clk_en     (tile_clk_en[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .wr_valid   (wr_valid[0]),
    .wr_first   (wr_first[0]),
    .wr_data    (wr_data[19:0]),
    .coef_valid (coef_valid[0]),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .coef_apod  (coef_apod[15:0]),
    .sum_valid  (sum_valid[0]),
    .sum_beam   (sum_beam[0]),
    .sum_data   (sum_data[11:0]),
    .sum_range  (sum_range[0])
  );

  mbf_tile u_tile1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clk_en     (tile_clk_en[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .wr_valid   (wr_valid[1]),
    .wr_first   (wr_first[1]),
    .wr_data    (wr_data[39:20]),
    .coef_valid (coef_valid[1]),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .coef_apod  (coef_apod[31:16]),
    .sum_valid  (sum_valid[1]),
    .sum_beam   (sum_beam[1]),
    .sum_data   (sum_data[23:12]),
    .sum_range  (sum_range[1])
  );

  mbf_tile u_tile2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clk_en     (tile_clk_en[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .wr_valid   (wr_valid[2]),
    .wr_first   (wr_first[2]),
    .wr_data    (wr_data[59:40]),
    .coef_valid (coef_valid[2]),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .coef_apod  (coef_apod[47:32]),
    .sum_valid  (sum_valid[2]),
    .sum_beam   (sum_beam[2]),
    .sum_data   (sum_data[35:24]),
    .sum_range  (sum_range[2])
  );

  mbf_tile u_tile3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .clk_en     (tile_clk_en[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .wr_valid   (wr_valid[3]),
    .wr_first   (wr_first[3]),
    .wr_data    (wr_data[79:60]),
    .coef_valid (coef_valid[3]),
    .coef_index (coef_index),
    .coef_data  (coef_data),
    .coef_apod  (coef_apod[63:48]),
    .sum_valid  (sum_valid[3]),
    .sum_beam   (sum_beam[3]),
    .sum_data   (sum_data[47:36]),
    .sum_range  (sum_range[3])
  );

  // compounding with its banks
  logic compound_clk;
  logic compound_clk_en;

  assign compound_clk_en = apply || !drained || compound_busy || !core_ready;

  mbf_clock_gate u_compound_gate (
    .clk         (clk),
    .enable      (compound_clk_en),
    .test_enable (scan_en),
    .gated_clk   (compound_clk)
  );

  // the banks' read ports, clocked early by the layout like the coefficient memory
  logic bank_read_clk;

  mbf_clock_gate u_bank_read_gate (
    .clk         (clk),
    .enable      (compound_clk_en),
    .test_enable (scan_en),
    .gated_clk   (bank_read_clk)
  );

  mbf_compound u_compound (
    .clk            (compound_clk),
    .read_clk       (bank_read_clk),
    .rst_n          (core_rst_n),
    .sum_valid      (sum_valid),
    .sum_beam       (sum_beam),
    .sum_data       (sum_data),
    .apply          (apply),
    .offsets        (offsets),
    .first_emission (first_emission),
    .last_emission  (last_emission),
    .drained        (drained),
    .drained_copy   (drained_copy),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .busy           (compound_busy)
  );

  // output queue
  logic queue_clk;
  logic queue_clk_en;

  assign queue_clk_en = push_valid || queue_busy || !core_ready;

  mbf_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_clk_en),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  mbf_out_queue u_out_queue (
    .clk        (queue_clk),
    .rst_n      (core_rst_n),
    .push_valid (push_valid),
    .push_data  (push_data),
    .overflow   (overflow),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .busy       (queue_busy)
  );

  // the top's own chains are stitched after placement
  assign scan_out[1:0] = 2'b00;

endmodule
