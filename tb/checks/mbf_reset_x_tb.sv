`timescale 1ns/1ps

module mbf_reset_x_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [79:0] smp_data = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_ready = 1'b1;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        reg_phase;
  logic        trig_valid = 1'b0;
  logic [2:0]  trig_index = '0;
  logic [9:0]  scan_out;

  mbf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .reg_phase     (reg_phase),
    .trig_valid    (trig_valid),
    .trig_index    (trig_index),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  always #4.8075 clk = !clk;

  logic [10:0] control;
  assign control = {out_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                    s_axi_rvalid, s_axi_rresp, reg_phase};

  localparam string NAMES = "out_valid awready wready bvalid bresp[1] bresp[0] arready rvalid rresp[1] rresp[0] reg_phase";

  bit released = 0;
  int unknown = 0;
  int checked = 0;
  int responses = 0;

  // sampled midway through the low phase, after the outputs have settled
  always @(negedge clk) begin
    if (released) begin
      checked++;
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) responses++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown at %0.1f ns: %b (%s)", $realtime, control, NAMES);
      end
    end
  end

  task automatic reg_cycle();
    do @(posedge clk); while (reg_phase !== 1'b1);
    @(posedge clk);
  endtask

  // one write and one read at reg_clk edges, so the handshakes and responses move
  task automatic register_access(input logic [15:0] address, input logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    int guard = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done) && guard < 40) begin
      do @(posedge clk); while (reg_phase !== 1'b1);
      #1;
      if (s_axi_awready === 1'b1 && !address_done) begin
        address_done = 1;
      end
      if (s_axi_wready === 1'b1 && !data_done) begin
        data_done = 1;
      end
      @(posedge clk);
      #1;
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      guard++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) reg_cycle();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    guard = 0;
    while (guard < 40) begin
      do @(posedge clk); while (reg_phase !== 1'b1);
      #1;
      guard++;
      if (s_axi_arready === 1'b1) break;
    end
    @(posedge clk);
    #1;
    s_axi_arvalid = 1'b0;
    repeat (4) reg_cycle();
  endtask

  int hold_cycles;
  int run_cycles;

  initial begin
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 12;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 300;

    // both resets from time zero, released together between edges
    repeat (hold_cycles) @(posedge clk);
    #2;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    released = 1;

    register_access(16'h0010, 32'h5A5A_A5A5);
    register_access(16'h000C, 32'h0000_0001);
    repeat (run_cycles) @(posedge clk);

    // the core reset again alone, then the register reset alone
    #2 rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (40) @(posedge clk);
    #2 reg_rst_n = 1'b0;
    released = 0;
    repeat (6) @(posedge clk);
    #2 reg_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    released = 1;
    register_access(16'h0014, 32'h0000_00FF);
    repeat (run_cycles / 2) @(posedge clk);

    $display("XCHECK sampled %0d cycles, %0d with an unknown control output, %0d with a response",
             checked, unknown, responses);
    if (checked == 0 || responses == 0 || unknown != 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
