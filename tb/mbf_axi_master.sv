module mbf_axi_master (
  input  logic        clk,
  input  logic        strobe,
  input  logic        reg_phase,
  input  logic        reg_rst_n,
  input  logic        window,
  input  logic        checking,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  import mbf_model_pkg::bench_fail;
  import mbf_model_pkg::mbf_bus;

  int timeout_cycles = 6000;

  longint cycle = 0;
  bit edge_next = 0;
  bit edge_last = 0;
  longint write_accepted_cycle = 0;
  longint read_accepted_cycle = 0;
  longint write_response_cycle = 0;
  longint read_response_cycle = 0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // reg_phase is high in the clk cycle that ends with a reg_clk edge
  always @(posedge strobe) edge_next = reg_phase;

  // A response comes only for an accepted request, checked in every cycle from the first reset on. Before a register
  // reset has acted, a response that the master took at an edge since the fall may still be shown.
  bit write_open = 0;
  bit read_open = 0;
  always @(posedge strobe) begin
    if (checking && !window) begin
      if (bvalid !== 1'b0 && !write_open) bench_fail("write response with no write accepted");
      if (rvalid !== 1'b0 && !read_open) bench_fail("read data with no read accepted");
    end
  end

  // A handshake is not taken at an edge that follows a fall of reg_rst_n after its sample by less than the transfer
  // bound, and the access then starts again after the reset or is cut off.
  real transfer_bound_ns = 12.5;
  realtime fall_time = 0;
  realtime edge_time = 0;
  always @(negedge reg_rst_n) fall_time = $realtime;
  always @(posedge clk) edge_time = $realtime;

  function automatic bit cut_since(realtime sampled);
    return fall_time > sampled && fall_time <= edge_time && edge_time - fall_time < transfer_bound_ns - 0.0005;
  endfunction

  // clk edge after which the response of the open access was first seen
  always @(posedge strobe) begin
    if (write_open && bvalid === 1'b1 && write_response_cycle < write_accepted_cycle) write_response_cycle = cycle;
    if (read_open && rvalid === 1'b1 && read_response_cycle < read_accepted_cycle) read_response_cycle = cycle;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_last = edge_next;
  end

  // returns at the sample point before the next reg_clk edge, or in every cycle of a register reset
  task automatic sample(ref int waited, input string what);
    do begin
      @(posedge strobe);
      waited++;
      if (waited > timeout_cycles)
        bench_fail($sformatf("axi %s: no answer after %0d cycles", what, timeout_cycles));
    end while (reg_phase !== 1'b1 && reg_rst_n === 1'b1);
  endtask

  // a negedge that follows a reg_clk edge, where the master may change its outputs
  task automatic align();
    do @(negedge clk); while (!edge_last);
  endtask

  // order 0 presents AW and W together, 1 AW first and 2 W first, the other one lag reg_clk edges later
  // the response is taken hold reg_clk edges after the request is accepted
  task automatic write_access(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                              input bit immediate, input int order, input int lag, input int hold,
                              output logic [1:0] response, output bit aborted);
    bit address_done;
    bit data_done;
    bit seen;
    realtime sampled;
    int waited;
    int edges;
    aborted = 0;
    mbf_bus::write_answered = 0;
    response = 2'b11;
    waited = 0;
    if (!immediate) align();
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = order != 2;
    wvalid = order != 1;
    bready = hold == 0;
    address_done = 0;
    data_done = 0;
    edges = 0;

    // address and data
    while (!(address_done && data_done)) begin
      sample(waited, $sformatf("write %h", address));
      if (reg_rst_n !== 1'b1) begin
        // withdraw while the slave is in reset and start again in the first cycle after it
        @(negedge clk);
        awvalid = 1'b0;
        wvalid = 1'b0;
        while (reg_rst_n !== 1'b1) @(negedge clk);
        awvalid = 1'b1;
        wvalid = 1'b1;
        address_done = 0;
        data_done = 0;
        continue;
      end
      sampled = $realtime;
      if (awvalid && awready === 1'b1) address_done = 1;
      if (wvalid && wready === 1'b1) data_done = 1;
      if (address_done && data_done) begin
        write_accepted_cycle = cycle + 1;
        write_open = 1;
      end
      edges++;
      @(negedge clk);
      if (cut_since(sampled)) begin
        address_done = 0;
        data_done = 0;
        write_open = 0;
        continue;
      end
      if (address_done) awvalid = 1'b0;
      else if (edges >= lag) awvalid = 1'b1;
      if (data_done) wvalid = 1'b0;
      else if (edges >= lag) wvalid = 1'b1;
    end

    // response, which must stay valid and stable until taken
    seen = 0;
    edges = 0;
    forever begin
      sample(waited, $sformatf("write response %h", address));
      if (reg_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      sampled = $realtime;
      if (seen && (bvalid !== 1'b1 || bresp !== response))
        bench_fail($sformatf("write %h: the response changed before it was taken", address));
      if (bvalid === 1'b1) begin
        seen = 1;
        response = bresp;
        if (bready) break;
      end
      edges++;
      @(negedge clk);
      if (edges >= hold) bready = 1'b1;
    end
    @(negedge clk);
    if (!aborted && cut_since(sampled)) begin
      aborted = 1;
      mbf_bus::write_answered = 1;
    end
    write_open = 0;
    bready = 1'b0;
  endtask

  task automatic read_access(input logic [15:0] address, input bit immediate, input int hold,
                             output logic [31:0] data, output logic [1:0] response, output bit aborted);
    bit address_done;
    bit seen;
    realtime sampled;
    int waited;
    int edges;
    aborted = 0;
    response = 2'b11;
    data = '0;
    waited = 0;
    if (!immediate) align();
    araddr = address;
    arvalid = 1'b1;
    rready = hold == 0;
    address_done = 0;

    // address
    while (!address_done) begin
      sample(waited, $sformatf("read %h", address));
      if (reg_rst_n !== 1'b1) begin
        @(negedge clk);
        arvalid = 1'b0;
        while (reg_rst_n !== 1'b1) @(negedge clk);
        arvalid = 1'b1;
        continue;
      end
      sampled = $realtime;
      if (arready === 1'b1) begin
        address_done = 1;
        read_accepted_cycle = cycle + 1;
        read_open = 1;
      end
      @(negedge clk);
      if (address_done && cut_since(sampled)) begin
        address_done = 0;
        read_open = 0;
        continue;
      end
      if (address_done) arvalid = 1'b0;
    end

    // data, which must stay valid and stable until taken
    seen = 0;
    edges = 0;
    forever begin
      sample(waited, $sformatf("read data %h", address));
      if (reg_rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      sampled = $realtime;
      if (seen && (rvalid !== 1'b1 || rdata !== data || rresp !== response))
        bench_fail($sformatf("read %h: the data changed before it was taken", address));
      if (rvalid === 1'b1) begin
        seen = 1;
        data = rdata;
        response = rresp;
        if (rready) break;
      end
      edges++;
      @(negedge clk);
      if (edges >= hold) rready = 1'b1;
    end
    @(negedge clk);
    if (!aborted && cut_since(sampled)) aborted = 1;
    read_open = 0;
    rready = 1'b0;
  endtask

  // serve the bench's requests
  initial forever begin
    while (!mbf_bus::write_request) @(mbf_bus::write_request);
    write_access(mbf_bus::write_address, mbf_bus::write_data, mbf_bus::write_strobes, mbf_bus::write_immediate,
                 mbf_bus::write_order, mbf_bus::write_lag, mbf_bus::response_hold, mbf_bus::write_response,
                 mbf_bus::write_aborted);
    mbf_bus::write_request = 0;
  end

  initial forever begin
    while (!mbf_bus::read_request) @(mbf_bus::read_request);
    read_access(mbf_bus::read_address, mbf_bus::read_immediate, mbf_bus::response_hold, mbf_bus::read_data,
                mbf_bus::read_response, mbf_bus::read_aborted);
    mbf_bus::read_request = 0;
  end

endmodule
