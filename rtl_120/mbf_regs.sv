module mbf_regs (
  input  logic             clk,
  input  logic             reg_clk,
  input  logic             register_rst_n,
  input  logic             divider_rst_n,
  input  logic             config_rst_n,
  input  logic             reg_edge,
  input  logic             core_ready,
  input  logic             reg_ready,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [15:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [15:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             armed,
  output logic [2:0]       last_index,
  output logic [63:0]      weights,
  output logic [3:0][31:0] patch_position,
  output logic [7:0][47:0] source_position,
  input  logic             overflow_event,
  input  logic             trig_ignored_event,
  input  logic             range_event,
  input  logic             beat_ignored_event,
  input  logic             window_busy,
  input  logic             setup_running,
  input  logic [43:0]      offsets,
  output logic             coef_req,
  output logic             coef_write,
  output logic [9:0]       coef_addr,
  output logic             coef_half,
  output logic [31:0]      coef_wdata,
  output logic [3:0]       coef_wstrb,
  input  logic             coef_ack,
  input  logic [31:0]      coef_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    UNMAPPED,
    REGISTER,
    WINDOW
  } kind_t;

  // unaligned addresses are not mapped
  function automatic kind_t decode(input logic [15:0] address);
    if (address[1:0] != 2'd0) begin
      return UNMAPPED;
    end
    if (address[15:13] == 3'b100) begin
      return WINDOW;
    end
    if (address[15:8] == 8'd0 && address[7:2] inside {6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, [6'd8 : 6'd11], [6'd16 : 6'd35]}) begin
      return REGISTER;
    end
    return UNMAPPED;
  endfunction

  // events from clk are held until the next reg_clk edge, because a one-cycle
  // pulse can fall between two edges. beats and drops can come every cycle and are counted two at most.
  logic       overflow_hold;
  logic       trig_ignored_hold;
  logic       range_hold;
  logic [1:0] beat_hold;
  logic [1:0] drop_hold;

  always_ff @(posedge clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      overflow_hold <= 1'b0;
      trig_ignored_hold <= 1'b0;
      range_hold <= 1'b0;
      beat_hold <= '0;
      drop_hold <= '0;
    end else begin
      overflow_hold <= overflow_event || (overflow_hold && !reg_edge);
      trig_ignored_hold <= trig_ignored_event || (trig_ignored_hold && !reg_edge);
      range_hold <= range_event || (range_hold && !reg_edge);
      beat_hold <= (reg_edge ? 2'd0 : beat_hold) + {1'b0, beat_ignored_event};
      drop_hold <= (reg_edge ? 2'd0 : drop_hold) + {1'b0, overflow_event};
    end
  end

  // write channel
  logic        aw_held;
  logic        w_held;
  logic [15:0] aw_addr_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        write_wait;
  logic        aw_open;
  logic        w_open;
  logic        aw_take;
  logic        w_take;
  logic        write_complete;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] write_mask;
  logic        write_fire;
  logic [5:0]  write_word;

  assign s_axi_awready = aw_open && (!s_axi_awaddr[15] || core_ready);
  assign s_axi_wready = w_open;
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign write_complete = (aw_held || aw_take) && (w_held || w_take);
  assign write_addr = aw_held ? aw_addr_held : s_axi_awaddr;
  assign write_data = w_held ? w_data_held : s_axi_wdata;
  assign write_strb = w_held ? w_strb_held : s_axi_wstrb;
  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};
  assign write_fire = write_complete && decode(write_addr) == REGISTER;
  assign write_word = write_addr[7:2];

  always_ff @(posedge reg_clk) begin
    if (aw_take) begin
      aw_addr_held <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data_held <= s_axi_wdata;
      w_strb_held <= s_axi_wstrb;
    end
  end

  // read channel
  logic        read_stage;
  logic        read_wait;
  logic        ar_open;
  logic        ar_take;
  logic [15:0] ar_addr_held;
  logic [31:0] read_value;

  assign s_axi_arready = ar_open && (!s_axi_araddr[15] || core_ready);
  assign ar_take = s_axi_arvalid && s_axi_arready;

  always_ff @(posedge reg_clk) begin
    if (ar_take) begin
      ar_addr_held <= s_axi_araddr;
    end
  end

  // The window request is held until acknowledged, and it is cleared by the
  // register reset as seen through clk registers. Its direction, address and
  // data are chosen by copies of the waiting flags that have no asynchronous
  // reset, because a reset falling just before a reg_clk edge that still passes
  // would clear the flags while those registers load, and mix two accesses.
  // The request itself also needs the flag, so that a copy left set by a reset
  // without a reg_clk edge raises nothing.
  logic coef_done;
  logic channel_free;
  logic coef_req_next;
  logic coef_write_next;
  logic write_wait_copy;
  logic read_wait_copy;

  assign coef_done = coef_req && coef_ack;
  assign channel_free = reg_ready && !coef_req;

  always_comb begin
    coef_req_next = coef_req;
    if (!reg_ready) begin
      coef_req_next = 1'b0;
    end else if (coef_req) begin
      if (coef_ack) begin
        coef_req_next = 1'b0;
      end
    end else if ((write_wait && write_wait_copy) || (read_wait && read_wait_copy)) begin
      coef_req_next = 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    coef_req <= coef_req_next;
  end

  // a write and a read that arrive together go in that order
  always_comb begin
    coef_write_next = coef_write;
    if (channel_free) begin
      if (write_wait_copy) begin
        coef_write_next = 1'b1;
      end else if (read_wait_copy) begin
        coef_write_next = 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    coef_write <= coef_write_next;
    if (channel_free) begin
      if (write_wait_copy) begin
        coef_addr <= aw_addr_held[12:3];
        coef_half <= aw_addr_held[2];
        coef_wdata <= w_data_held;
        coef_wstrb <= w_strb_held;
      end else if (read_wait_copy) begin
        coef_addr <= ar_addr_held[12:3];
        coef_half <= ar_addr_held[2];
      end
    end
  end

  // handshakes and responses
  logic aw_held_next;
  logic w_held_next;
  logic write_wait_next;
  logic bvalid_next;
  logic read_stage_next;
  logic read_wait_next;
  logic rvalid_next;

  always_comb begin
    aw_held_next = aw_held;
    w_held_next = w_held;
    write_wait_next = write_wait;
    bvalid_next = s_axi_bvalid;
    read_stage_next = read_stage;
    read_wait_next = read_wait;
    rvalid_next = s_axi_rvalid;

    if (write_complete) begin
      aw_held_next = 1'b0;
      w_held_next = 1'b0;
      if (decode(write_addr) == WINDOW) begin
        write_wait_next = 1'b1;
      end else begin
        bvalid_next = 1'b1;
      end
    end else begin
      if (aw_take) begin
        aw_held_next = 1'b1;
      end
      if (w_take) begin
        w_held_next = 1'b1;
      end
    end
    if (s_axi_bvalid && s_axi_bready) begin
      bvalid_next = 1'b0;
    end
    if (channel_free && write_wait) begin
      write_wait_next = 1'b0;
    end

    if (ar_take) begin
      if (decode(s_axi_araddr) == WINDOW) begin
        read_wait_next = 1'b1;
      end else begin
        read_stage_next = 1'b1;
      end
    end
    if (read_stage) begin
      read_stage_next = 1'b0;
      rvalid_next = 1'b1;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      rvalid_next = 1'b0;
    end
    if (channel_free && !write_wait && read_wait) begin
      read_wait_next = 1'b0;
    end

    if (coef_done) begin
      if (coef_write) begin
        bvalid_next = 1'b1;
      end else begin
        rvalid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge reg_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      read_stage <= 1'b0;
      read_wait <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      write_wait <= write_wait_next;
      s_axi_bvalid <= bvalid_next;
      read_stage <= read_stage_next;
      read_wait <= read_wait_next;
      s_axi_rvalid <= rvalid_next;
      if (write_complete && decode(write_addr) != WINDOW) begin
        s_axi_bresp <= decode(write_addr) == REGISTER ? OKAY : SLVERR;
      end
      if (read_stage) begin
        s_axi_rresp <= decode(ar_addr_held) == REGISTER ? OKAY : SLVERR;
        s_axi_rdata <= read_value;
      end
      if (coef_done) begin
        if (coef_write) begin
          s_axi_bresp <= OKAY;
        end else begin
          s_axi_rresp <= OKAY;
          s_axi_rdata <= coef_rdata;
        end
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!register_rst_n) begin
      write_wait_copy <= 1'b0;
      read_wait_copy <= 1'b0;
    end else begin
      write_wait_copy <= write_wait_next;
      read_wait_copy <= read_wait_next;
    end
  end

  // ready registers
  // the ready outputs are registered from the state that their terms take at
  // the edge, which leaves core_ready as the only late input to them. the
  // register reset at the edge is taken from a copy of its synchronizer's first
  // stage, which is cleared with the divider, so that the ready outputs rise at
  // the edge that releases the domain. with test_mode high the pin releases the
  // domain directly, and they follow at the first reg_clk edge after it.
  logic register_release;
  logic register_next;
  logic write_busy_next;
  logic read_busy_next;

  always_ff @(posedge reg_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      register_release <= 1'b0;
    end else begin
      register_release <= 1'b1;
    end
  end

  assign register_next = register_release || register_rst_n;

  // flops under the register reset stay clear at the edge that releases it
  assign write_busy_next = (register_rst_n && (write_wait_next || bvalid_next)) || (coef_req_next && coef_write_next);
  assign read_busy_next = (register_rst_n && (read_stage_next || read_wait_next || rvalid_next)) || (coef_req_next && !coef_write_next);

  always_ff @(posedge reg_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      aw_open <= 1'b0;
      w_open <= 1'b0;
      ar_open <= 1'b0;
    end else begin
      aw_open <= register_next && !(register_rst_n && aw_held_next) && !write_busy_next;
      w_open <= register_next && !(register_rst_n && w_held_next) && !write_busy_next;
      ar_open <= register_next && !read_busy_next;
    end
  end

  // control and configuration
  logic [2:0] status_clear;
  logic       beats_clear;
  logic       words_clear;

  assign status_clear = (write_fire && write_word == 6'd1 && write_strb[0]) ? write_data[2:0] : 3'd0;
  assign beats_clear = write_fire && write_word == 6'd2;
  assign words_clear = write_fire && write_word == 6'd3;

  // setup copies these at a trigger, so a register reset clears them only at clk edges
  always_ff @(posedge reg_clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      armed <= 1'b0;
      last_index <= 3'd7;
      weights <= '0;
      patch_position <= '0;
      source_position <= '0;
    end else if (write_fire) begin
      if (write_word == 6'd0 && write_strb[0]) begin
        armed <= write_data[0];
        last_index <= write_data[6:4];
      end
      if (write_word == 6'd4) begin
        weights[31:0] <= (weights[31:0] & ~write_mask) | (write_data & write_mask);
      end
      if (write_word == 6'd5) begin
        weights[63:32] <= (weights[63:32] & ~write_mask) | (write_data & write_mask);
      end
      if (write_word[5:2] == 4'd2) begin
        patch_position[write_word[1:0]] <= (patch_position[write_word[1:0]] & ~write_mask) | (write_data & write_mask);
      end
      if (write_word[5:4] == 2'd1 && !write_word[0]) begin
        source_position[write_word[3:1]][31:0] <= (source_position[write_word[3:1]][31:0] & ~write_mask) | (write_data & write_mask);
      end
      if (write_word[5:4] == 2'd1 && write_word[0]) begin
        source_position[write_word[3:1]][47:32] <= (source_position[write_word[3:1]][47:32] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
      end
    end
  end

  // status, a hardware set wins over a clear in the same cycle
  logic        status_overflow;
  logic        status_trig_ignored;
  logic        status_range;
  logic [15:0] beats_ignored;
  logic [16:0] beats_sum;
  logic [15:0] words_dropped;
  logic [16:0] words_sum;

  assign beats_sum = {1'b0, beats_ignored} + {15'd0, beat_hold};
  assign words_sum = {1'b0, words_dropped} + {15'd0, drop_hold};

  always_ff @(posedge reg_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      status_overflow <= 1'b0;
      status_trig_ignored <= 1'b0;
      status_range <= 1'b0;
      beats_ignored <= '0;
      words_dropped <= '0;
    end else begin
      status_overflow <= (status_overflow && !status_clear[0]) || overflow_hold;
      status_trig_ignored <= (status_trig_ignored && !status_clear[1]) || trig_ignored_hold;
      status_range <= (status_range && !status_clear[2]) || range_hold;
      if (beats_clear) begin
        beats_ignored <= {14'd0, beat_hold};
      end else if (beats_sum[16]) begin
        beats_ignored <= 16'hFFFF;
      end else begin
        beats_ignored <= beats_sum[15:0];
      end
      if (words_clear) begin
        words_dropped <= {14'd0, drop_hold};
      end else if (words_sum[16]) begin
        words_dropped <= 16'hFFFF;
      end else begin
        words_dropped <= words_sum[15:0];
      end
    end
  end

  // read data
  logic [5:0]       read_word;
  logic [3:0][10:0] offset_table;

  assign read_word = ar_addr_held[7:2];
  assign offset_table = offsets;

  always_comb begin
    read_value = '0;
    if (decode(ar_addr_held) == REGISTER) begin
      case (read_word)
        6'd0: read_value = {25'd0, last_index, 3'd0, armed};
        6'd1: read_value = {20'd0, !core_ready, setup_running, window_busy, armed, 5'd0, status_range, status_trig_ignored, status_overflow};
        6'd2: read_value = {16'd0, beats_ignored};
        6'd3: read_value = {16'd0, words_dropped};
        6'd4: read_value = weights[31:0];
        6'd5: read_value = weights[63:32];
        default: begin
          if (read_word[5:2] == 4'd2) begin
            read_value = patch_position[read_word[1:0]];
          end else if (read_word[5:4] == 2'd1 && !read_word[0]) begin
            read_value = source_position[read_word[3:1]][31:0];
          end else if (read_word[5:4] == 2'd1) begin
            read_value = {16'd0, source_position[read_word[3:1]][47:32]};
          end else if (read_word[5:2] == 4'd8) begin
            read_value = {21'd0, offset_table[read_word[1:0]]};
          end
        end
      endcase
    end
  end

endmodule
