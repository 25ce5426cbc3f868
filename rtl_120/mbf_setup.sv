module mbf_setup (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             memory_clk,
  input  logic             rst_n,
  input  logic             core_ready,
  input  logic             reg_ready,
  input  logic             reg_edge,
  input  logic             trig_valid,
  input  logic [2:0]       trig_index,
  input  logic             armed,
  input  logic [2:0]       last_index,
  input  logic [63:0]      weights,
  input  logic [3:0][31:0] patch_position,
  input  logic [7:0][47:0] source_position,
  input  logic             window_busy,
  input  logic             drained,
  input  logic             drained_copy,
  output logic             running,
  output logic             trig_ignored,
  output logic             clk_en,
  output logic [3:0]       coef_valid,
  output logic [4:0]       coef_index,
  output logic [63:0]      coef_data,
  output logic [63:0]      coef_apod,
  output logic             apply,
  output logic [43:0]      offsets,
  output logic             first_emission,
  output logic             last_emission,
  output logic             emis_start,
  input  logic             coef_req,
  input  logic             coef_write,
  input  logic [9:0]       coef_addr,
  input  logic             coef_half,
  input  logic [31:0]      coef_wdata,
  input  logic [3:0]       coef_wstrb,
  output logic             coef_ack,
  output logic [31:0]      coef_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LOAD,
    FLUSH,
    APPLY,
    START
  } state_t;

  state_t state;

  // trigger acceptance and frame state
  logic       frame_active;
  logic [2:0] expected_index;
  logic [2:0] frame_last;
  logic       index_ok;
  logic       accept;
  logic       ignore;
  logic       accept_last;

  assign running = state != IDLE;
  assign index_ok = (trig_index == 3'd0) || (frame_active && trig_index == expected_index);
  assign accept = trig_valid && armed && !running && !window_busy && index_ok;
  assign ignore = trig_valid && armed && !accept;
  assign accept_last = (trig_index == 3'd0) ? (last_index == 3'd0) : (trig_index == frame_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      expected_index <= '0;
      frame_last <= '0;
      trig_ignored <= 1'b0;
    end else begin
      trig_ignored <= ignore;
      if (!armed || ignore) begin
        frame_active <= 1'b0;
      end else if (accept) begin
        frame_active <= !accept_last;
        expected_index <= trig_index + 3'd1;
        if (trig_index == 3'd0) begin
          frame_last <= last_index;
        end
      end
    end
  end

  // copy of the emission's configuration
  logic [2:0]        index;
  logic [15:0]       source_x;
  logic [15:0]       source_y;
  logic [15:0]       source_z;
  logic [3:0][15:0]  patch_x;
  logic [3:0][15:0]  patch_y;
  logic [63:0]       weight_copy;

  // the index only addresses the coefficient memory, whose inputs must see no
  // reset edge between clock edges, so it has no reset
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      index <= trig_index;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_emission <= 1'b0;
      last_emission <= 1'b0;
      source_x <= '0;
      source_y <= '0;
      source_z <= '0;
      patch_x <= '0;
      patch_y <= '0;
      weight_copy <= '0;
    end else if (accept) begin
      first_emission <= trig_index == 3'd0;
      last_emission <= accept_last;
      source_x <= source_position[trig_index][15:0];
      source_y <= source_position[trig_index][31:16];
      source_z <= source_position[trig_index][47:32];
      for (int p = 0; p < 4; p++) begin
        patch_x[p] <= patch_position[p][15:0];
        patch_y[p] <= patch_position[p][31:16];
      end
      weight_copy <= weights;
    end
  end

  assign coef_apod = weight_copy;

  // Squared distances, one shift-and-add step per patch in two cycles: the low
  // half of the sum first, then the high half with the low half's carry.
  logic        mac_active;
  logic        mac_high;
  logic [1:0]  mac_round;
  logic [4:0]  mac_bit;
  logic        sqrt_start;
  logic        root_wait;
  logic [3:0]  root_done;
  logic [3:0][17:0] root;
  logic [3:0][16:0] distance;
  logic [3:0][15:0] magnitude;
  logic [3:0][15:0] multiplier;
  logic [3:0][30:0] multiplicand;
  logic [3:0][33:0] square_sum;
  logic [3:0]       mac_carry;
  logic        geometry_ready;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (mac_round == 2'd0) begin
        distance[p] = {patch_x[p][15], patch_x[p]} - {source_x[15], source_x};
      end else if (mac_round == 2'd1) begin
        distance[p] = {patch_y[p][15], patch_y[p]} - {source_y[15], source_y};
      end else begin
        distance[p] = {source_z[15], source_z};
      end
      if (distance[p][16]) begin
        magnitude[p] = 16'(-distance[p]);
      end else begin
        magnitude[p] = distance[p][15:0];
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      mac_high <= 1'b0;
      mac_round <= '0;
      mac_bit <= '0;
      multiplier <= '0;
      multiplicand <= '0;
      square_sum <= '0;
      mac_carry <= '0;
      sqrt_start <= 1'b0;
    end else if (accept) begin
      mac_active <= 1'b1;
      mac_high <= 1'b0;
      mac_round <= '0;
      mac_bit <= '0;
      square_sum <= '0;
      sqrt_start <= 1'b0;
    end else begin
      sqrt_start <= 1'b0;
      if (mac_active) begin
        if (mac_bit == 5'd0) begin
          for (int p = 0; p < 4; p++) begin
            multiplier[p] <= magnitude[p];
            multiplicand[p] <= {15'd0, magnitude[p]};
          end
          mac_bit <= 5'd1;
        end else if (!mac_high) begin
          for (int p = 0; p < 4; p++) begin
            if (multiplier[p][0]) begin
              {mac_carry[p], square_sum[p][16:0]} <= {1'b0, square_sum[p][16:0]} + {1'b0, multiplicand[p][16:0]};
            end else begin
              mac_carry[p] <= 1'b0;
            end
          end
          mac_high <= 1'b1;
        end else begin
          for (int p = 0; p < 4; p++) begin
            if (multiplier[p][0]) begin
              square_sum[p][33:17] <= square_sum[p][33:17] + {3'd0, multiplicand[p][30:17]} + 17'(mac_carry[p]);
            end
            multiplier[p] <= multiplier[p] >> 1;
            multiplicand[p] <= multiplicand[p] << 1;
          end
          mac_high <= 1'b0;
          if (mac_bit == 5'd16) begin
            mac_bit <= 5'd0;
            mac_round <= mac_round + 2'd1;
            if (mac_round == 2'd2) begin
              mac_active <= 1'b0;
              sqrt_start <= 1'b1;
            end
          end else begin
            mac_bit <= mac_bit + 5'd1;
          end
        end
      end
    end
  end

  // square roots, one per patch
  for (genvar p = 0; p < 4; p++) begin : gen_root
    mbf_sqrt u_sqrt (
      .clk      (gated_clk),
      .rst_n    (rst_n),
      .start    (sqrt_start),
      .radicand ({1'b0, square_sum[p]}),
      .root     (root[p]),
      .done     (root_done[p])
    );
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_wait <= 1'b0;
    end else if (sqrt_start) begin
      root_wait <= 1'b1;
    end else if (&root_done) begin
      root_wait <= 1'b0;
    end
  end

  // the roots' done flags still show the previous emission until the new start
  assign geometry_ready = !accept && !mac_active && !sqrt_start && !root_wait;

  // setup sequence
  logic       setup_issue;
  logic       issue_wait;
  logic       issue_load;
  logic       read_stage1;
  logic       read_stage2;
  logic [6:0] word_stage1;
  logic [6:0] word_stage2;
  logic [9:0] memory_addr;

  mbf_setup_grade_checks u_grade_checks (
    .gated_clk      (gated_clk),
    .rst_n          (rst_n),
    .flush          (state == FLUSH),
    .read_stage1    (read_stage1),
    .geometry_ready (geometry_ready),
    .state_wait     (state == WAIT),
    .state_load     (state == LOAD),
    .drained        (drained),
    .issue_wait     (issue_wait),
    .issue_load     (issue_load),
    .drained_copy   (drained_copy),
    .state_issue    ((state == WAIT && drained && core_ready) || (state == LOAD && memory_addr[6:0] != 7'd127)),
    .setup_issue    (setup_issue)
  );

  // The coefficient memory's input registers take the sequence from copies of
  // WAIT and LOAD and of the drain flag, which have no asynchronous reset. A
  // core reset then changes their inputs only at clock edges, so an access is
  // never loaded half from setup and half from the register window. Up to the
  // second edge after the fall a stale copy can still issue a read, and
  // core_ready holds the enable low from the third.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_wait <= 1'b0;
      issue_load <= 1'b0;
    end else begin
      issue_wait <= (state == IDLE && accept) || (state == WAIT && !(drained && core_ready));
      issue_load <= (state == WAIT && drained && core_ready) || (state == LOAD && memory_addr[6:0] != 7'd127);
    end
  end

  // the first read waits for the memory path to leave reset, which follows the
  // core's release by a few cycles, so that an early trigger loses no word
  assign setup_issue = (issue_wait && drained_copy && core_ready) || (issue_load && memory_addr[6:0] != 7'd127);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      apply <= 1'b0;
      emis_start <= 1'b0;
      offsets <= '0;
    end else begin
      apply <= 1'b0;
      emis_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (drained && core_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (memory_addr[6:0] == 7'd127) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!read_stage1 && geometry_ready) begin
            state <= APPLY;
            apply <= 1'b1;
            for (int p = 0; p < 4; p++) begin
              if (root[p][17:15] != 3'd0) begin
                offsets[11*p +: 11] <= 11'd2047;
              end else begin
                offsets[11*p +: 11] <= root[p][14:4];
              end
            end
          end
        end
        APPLY: begin
          state <= START;
          emis_start <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // coefficient memory input registers, never reset asynchronously
  logic        memory_en;
  logic        memory_write;
  logic        memory_axi;
  logic [31:0] memory_wdata;
  logic [7:0]  memory_strobe;
  logic [63:0] memory_mask;
  logic [63:0] memory_rdata;
  logic        axi_grant;
  logic        axi_busy;
  logic        axi_half;
  logic        axi_stage1;
  logic        axi_stage2;

  assign axi_grant = coef_req && !axi_busy && !coef_ack && !setup_issue && core_ready && reg_ready;

  always_ff @(posedge gated_clk) begin
    if (!core_ready) begin
      memory_en <= 1'b0;
      memory_axi <= 1'b0;
    end else begin
      memory_en <= setup_issue || axi_grant;
      memory_axi <= axi_grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (setup_issue) begin
      memory_write <= 1'b0;
      if (issue_wait) begin
        memory_addr <= {index, 7'd0};
      end else begin
        memory_addr <= memory_addr + 10'd1;
      end
    end else if (axi_grant) begin
      memory_write <= coef_write;
      memory_addr <= coef_addr;
      memory_wdata <= coef_wdata;
      memory_strobe <= coef_half ? {coef_wstrb, 4'd0} : {4'd0, coef_wstrb};
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_mask
    assign memory_mask[8*b +: 8] = {8{memory_strobe[b]}};
  end

  mbf_coef_ram u_coef (
    .clk     (memory_clk),
    .en      (memory_en),
    .wr      (memory_write),
    .addr    (memory_addr),
    .wr_data ({memory_wdata, memory_wdata}),
    .wr_mask (memory_mask),
    .rd_data (memory_rdata)
  );

  // read data is captured at the macro with nothing in between
  logic [63:0] capture;

  always_ff @(posedge gated_clk) begin
    capture <= memory_rdata;
  end

  // coefficient broadcast
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      word_stage1 <= '0;
      word_stage2 <= '0;
      coef_valid <= '0;
      coef_index <= '0;
      coef_data <= '0;
    end else begin
      read_stage1 <= memory_en && !memory_axi && running;
      read_stage2 <= read_stage1;
      word_stage1 <= memory_addr[6:0];
      word_stage2 <= word_stage1;
      for (int p = 0; p < 4; p++) begin
        coef_valid[p] <= read_stage2 && word_stage2[6:5] == 2'(p);
      end
      if (read_stage2) begin
        coef_index <= word_stage2[4:0];
        coef_data <= capture;
      end
    end
  end

  // register window handshake, cleared synchronously by either reset
  always_ff @(posedge gated_clk) begin
    if (!core_ready || !reg_ready) begin
      axi_busy <= 1'b0;
      axi_stage1 <= 1'b0;
      axi_stage2 <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      axi_stage1 <= memory_en && memory_axi && !memory_write;
      axi_stage2 <= axi_stage1;
      if (axi_grant) begin
        axi_busy <= 1'b1;
        axi_half <= coef_half;
      end
      if (coef_ack && reg_edge) begin
        coef_ack <= 1'b0;
        axi_busy <= 1'b0;
      end else if ((memory_en && memory_axi && memory_write) || axi_stage2) begin
        coef_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (axi_stage2) begin
      coef_rdata <= axi_half ? capture[63:32] : capture[31:0];
    end
  end

  // root clock gate enable, held open until the copies have followed a reset
  assign clk_en = accept || running || issue_wait || issue_load || coef_req || axi_busy || coef_ack || memory_en || !core_ready || !reg_ready;

endmodule
