module mbf_compound (
  input  logic        clk,
  input  logic        read_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic [3:0]  sum_valid,
  input  logic [3:0]  sum_beam,
  input  logic [47:0] sum_data,
  input  logic        apply,
  input  logic [43:0] offsets,
  input  logic        first_emission,
  input  logic        last_emission,
  output logic        drained,
  output logic        drained_copy,
  output logic        push_valid,
  output logic [31:0] push_data,
  output logic        busy
);

  localparam int PERIODS = 2048;

  // stage 1, sums as they leave the tiles
  logic [3:0]  in_valid;
  logic [3:0]  in_beam;
  logic [47:0] in_data;

  // emission settings
  logic [10:0] offset [4];
  logic        first_flag;
  logic        last_flag;
  logic [10:0] depth [4];
  logic [3:0]  done;

  // address calculation
  logic        sum_present;
  logic [1:0]  patch;
  logic        beam;
  logic [11:0] sum;
  logic [11:0] address;
  logic [2:0]  bank;

  // stage 2, port A
  logic        stage2_valid;
  logic [1:0]  stage2_patch;
  logic        stage2_beam;
  logic [11:0] stage2_sum;
  logic [10:0] stage2_word;
  logic        stage2_beyond;
  logic        stage2_first;
  logic        stage2_last;
  logic [7:0]  read_enable;
  logic [9:0]  read_address [8];

  // stage 3, bank access
  logic        stage3_valid;
  logic [1:0]  stage3_patch;
  logic        stage3_beam;
  logic [11:0] stage3_sum;
  logic [10:0] stage3_word;
  logic        stage3_beyond;
  logic        stage3_first;
  logic        stage3_last;

  // stage 4, read data and port B
  logic [31:0] read_data [8];
  logic [31:0] read_capture [8];
  logic        stage4_valid;
  logic [1:0]  stage4_patch;
  logic        stage4_beam;
  logic [11:0] stage4_sum;
  logic [10:0] stage4_word;
  logic        stage4_beyond;
  logic        stage4_last;
  logic        use_forward;
  logic [7:0]  use_capture;
  logic [7:0]  write_enable;
  logic [9:0]  write_address [8];

  // read-modify-write
  logic        stage3_forward;
  logic [31:0] base;
  logic [15:0] half;
  logic [15:0] addend;
  logic [15:0] total;
  logic [15:0] kept;
  logic [31:0] write_data;
  logic [31:0] forward_word;

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beam <= sum_beam;
    in_data <= sum_data;
  end

  // only one tile delivers a sum in any cycle
  always_comb begin
    sum_present = |in_valid;
    patch = '0;
    beam = 1'b0;
    sum = '0;
    for (int t = 0; t < 4; t++) begin
      if (in_valid[t]) begin
        patch = 2'(t);
        beam = in_beam[t];
        sum = in_data[12*t +: 12];
      end
    end
  end

  assign address = {1'b0, depth[patch]} + {1'b0, offset[patch]};
  assign bank = {patch, address[10]};

  // emission settings and period counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        offset[p] <= '0;
        depth[p] <= '0;
      end
      first_flag <= 1'b0;
      last_flag <= 1'b0;
      done <= '1;
    end else if (apply) begin
      for (int p = 0; p < 4; p++) begin
        offset[p] <= offsets[11*p +: 11];
        depth[p] <= '0;
      end
      first_flag <= first_emission;
      last_flag <= last_emission;
      done <= '0;
    end else if (sum_present & beam) begin
      depth[patch] <= depth[patch] + 11'd1;
      if (depth[patch] == 11'(PERIODS - 1)) begin
        done[patch] <= 1'b1;
      end
    end
  end

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= sum_present;
    end
  end

  always_ff @(posedge clk) begin
    stage2_patch <= patch;
    stage2_beam <= beam;
    stage2_sum <= sum;
    stage2_word <= address[10:0];
    stage2_beyond <= address[11];
    stage2_first <= first_flag;
    stage2_last <= last_flag;
  end

  // bank enables are reset synchronously to keep a reset arriving mid-cycle from
  // cutting a macro access short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        read_enable[b] <= sum_present & (bank == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (sum_present & (bank == 3'(b))) begin
        read_address[b] <= address[9:0];
      end
    end
  end

  // stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_patch <= stage2_patch;
    stage3_beam <= stage2_beam;
    stage3_sum <= stage2_sum;
    stage3_word <= stage2_word;
    stage3_beyond <= stage2_beyond;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
  end

  // stage 4
  // the macro's clock-to-output leaves about 1.2 ns, so each bank's read data goes
  // into its own register with no logic in front of it
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_capture[b] <= read_data[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  // the second sub-beam of a word was read before the first one's write landed, and
  // takes the word from the forwarding register instead
  assign stage3_forward = stage4_valid & (stage4_patch == stage3_patch) & (stage4_word == stage3_word);

  // one-hot select of the base word, zero when nothing is selected
  always_ff @(posedge clk) begin
    stage4_patch <= stage3_patch;
    stage4_beam <= stage3_beam;
    stage4_sum <= stage3_sum;
    stage4_word <= stage3_word;
    stage4_beyond <= stage3_beyond;
    stage4_last <= stage3_last;
    use_forward <= stage3_forward;
    for (int b = 0; b < 8; b++) begin
      use_capture[b] <= !stage3_forward & !stage3_first & ({stage3_patch, stage3_word[10]} == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_enable[b] <= stage3_valid & ({stage3_patch, stage3_word[10]} == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (stage3_valid & ({stage3_patch, stage3_word[10]} == 3'(b))) begin
        write_address[b] <= stage3_word[9:0];
      end
    end
  end

  // select, add and write back
  always_comb begin
    base = use_forward ? forward_word : '0;
    for (int b = 0; b < 8; b++) begin
      base = base | (use_capture[b] ? read_capture[b] : '0);
    end
  end

  assign half = stage4_beam ? base[31:16] : base[15:0];
  assign addend = stage4_beyond ? 16'd0 : {{4{stage4_sum[11]}}, stage4_sum};
  assign total = half + addend;
  assign kept = stage4_last ? 16'd0 : total;
  assign write_data = stage4_beam ? {kept, base[15:0]} : {base[31:16], kept};

  always_ff @(posedge clk) begin
    forward_word <= write_data;
  end

  // banks, 2p+h holds words 1024h to 1024h+1023 of patch p
  mbf_bank_ram u_bank0 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[0]),
    .rd_addr (read_address[0]),
    .rd_data (read_data[0]),
    .wr_en   (write_enable[0]),
    .wr_addr (write_address[0]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank1 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[1]),
    .rd_addr (read_address[1]),
    .rd_data (read_data[1]),
    .wr_en   (write_enable[1]),
    .wr_addr (write_address[1]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank2 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[2]),
    .rd_addr (read_address[2]),
    .rd_data (read_data[2]),
    .wr_en   (write_enable[2]),
    .wr_addr (write_address[2]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank3 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[3]),
    .rd_addr (read_address[3]),
    .rd_data (read_data[3]),
    .wr_en   (write_enable[3]),
    .wr_addr (write_address[3]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank4 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[4]),
    .rd_addr (read_address[4]),
    .rd_data (read_data[4]),
    .wr_en   (write_enable[4]),
    .wr_addr (write_address[4]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank5 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[5]),
    .rd_addr (read_address[5]),
    .rd_data (read_data[5]),
    .wr_en   (write_enable[5]),
    .wr_addr (write_address[5]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank6 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[6]),
    .rd_addr (read_address[6]),
    .rd_data (read_data[6]),
    .wr_en   (write_enable[6]),
    .wr_addr (write_address[6]),
    .wr_data (write_data)
  );

  mbf_bank_ram u_bank7 (
    .rd_clk  (read_clk),
    .wr_clk  (clk),
    .rd_en   (read_enable[7]),
    .rd_addr (read_address[7]),
    .rd_data (read_data[7]),
    .wr_en   (write_enable[7]),
    .wr_addr (write_address[7]),
    .wr_data (write_data)
  );

  // output on the last emission
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= stage4_valid & stage4_last;
    end
  end

  always_ff @(posedge clk) begin
    push_data <= {2'b00, stage4_patch, stage4_beam, stage4_word, total};
  end

  // drained once the last sum of every patch is in the write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= !apply & (&done) & !sum_present & !stage2_valid & !stage3_valid;
    end
  end

  // the same flag without an asynchronous set, for the coefficient memory path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_copy <= 1'b1;
    end else begin
      drained_copy <= !apply & (&done) & !sum_present & !stage2_valid & !stage3_valid;
    end
  end

  assign busy = sum_present | stage2_valid | stage3_valid | stage4_valid | push_valid;

endmodule
