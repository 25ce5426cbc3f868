`timescale 1ns/1ps

module mbf_scan_tb;

`ifdef MBF_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef MBF_TOP
  mbf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_rst_n     (1'b1),
    .smp_valid     (1'b0),
    .smp_data      (80'b0),
    .out_valid     (),
    .out_data      (),
    .out_ready     (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (16'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'b0),
    .s_axi_wstrb   (4'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (16'b0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .reg_phase     (),
    .trig_valid    (1'b0),
    .trig_index    (3'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  mbf_tile dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .clk_en     (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wr_valid   (1'b0),
    .wr_first   (1'b0),
    .wr_data    (20'b0),
    .coef_valid (1'b0),
    .coef_index (5'b0),
    .coef_data  (64'b0),
    .coef_apod  (16'b0),
    .sum_valid  (),
    .sum_beam   (),
    .sum_data   (),
    .sum_range  ()
  );
`endif

  // shift clock of 25 MHz
  always #20 clk = !clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int chains;
  int extra;
  int offset;
  int longest = 0;
  int failed = 0;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("SCAN FAIL: the bench has %0d chains, the layout %0d", CHAINS, chains);
      $finish;
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 96;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] += offset;
      if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) invert[chain] = value != 0;
      if (length[chain] > longest) longest = length[chain];
    end

    // each negedge compares what left the chain with the bit sent its length
    // earlier, then sends a new bit
    for (int cycle = 0; cycle < longest + extra; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        sent[chain].push_back($urandom_range(0, 1));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], wrong[chain]);
      if (compared[chain] < extra || wrong[chain] != 0) failed++;
    end
    if (failed != 0) $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
