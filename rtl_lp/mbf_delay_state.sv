module mbf_delay_state #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load_valid,
  input  logic [1:0]       load_lane,
  input  logic [63:0]      load_data,
  input  logic [7:0]       write_group,
  input  logic [2:0]       read_group,
  output logic [3:0][3:0]  read_index,
  output logic [3:0][2:0]  pair_fraction,
  output logic [3:0]       pair_range
);

  localparam logic [3:0] LAST_PAIR = 4'(HISTORY_DEPTH - 2);

  logic [7:0]                 group_clk;
  logic [7:0][3:0][48:0]      state;
  logic [7:0][3:0][15:0]      change;
  logic [3:0][48:0]           written;
  logic [3:0][15:0]           written_change;
  logic [3:0][48:0]           next_state;
  logic [3:0][2:0]            read_fraction;
  logic [3:0]                 read_range;

  // loads and updates never overlap, so one write path per lane serves both
  always_comb begin
    written        = '0;
    written_change = '0;
    for (int g = 0; g < 8; g++) begin
      written        |= {4{{49{write_group[g]}}}} & state[g];
      written_change |= {4{{16{write_group[g]}}}} & change[g];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [24:0] delay;
    logic [23:0] step;
    logic [24:0] step_added;
    logic [23:0] change_added;

    assign {step, delay} = written[lane];

    // a load leaves the other lanes of its group as they are
    assign step_added   = load_valid ? 25'd0 : {step[23], step};
    assign change_added = load_valid ? 24'd0 : {{8{written_change[lane][15]}}, written_change[lane]};

    always_comb begin
      if (load_valid && load_lane == 2'(lane)) begin
        next_state[lane] = {load_data[47:24], 1'b0, load_data[23:0]};
      end else begin
        next_state[lane] = {step + change_added, delay + step_added};
      end
    end
  end

  // group g holds the four reads of schedule cycle g
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [3:0][48:0] entries;

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_group[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    // The shared write path changes every cycle. Its value is held at zero
    // on the inputs of the groups that are not written, because a changing
    // input costs a flop almost as much as a clock edge.
    always_ff @(posedge group_clk[g]) begin
      entries <= next_state & {4{{49{write_group[g]}}}};
    end

    assign state[g] = entries;

    // the second-order step changes only on a load
    for (genvar lane = 0; lane < 4; lane++) begin : g_change
      logic        load_clk;
      logic [15:0] entry;

      mbf_clock_gate u_load_gate (
        .clk         (group_clk[g]),
        .enable      (load_valid && load_lane == 2'(lane)),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always_ff @(posedge load_clk) begin
        entry <= load_data[63:48];
      end

      assign change[g][lane] = entry;
    end
  end

  // integer part and fraction of the next group to be read
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0] upper;
    logic       negative;
    logic [3:0] whole;

    assign upper    = state[read_group][p][24:17];
    assign negative = upper[7];
    assign whole    = upper[6:3];

    always_ff @(posedge clk) begin
      if (negative) begin
        read_index[p]    <= 4'd0;
        read_fraction[p] <= 3'd0;
        read_range[p]    <= 1'b1;
      end else if (whole > LAST_PAIR) begin
        read_index[p]    <= LAST_PAIR;
        read_fraction[p] <= upper[2:0];
        read_range[p]    <= 1'b1;
      end else begin
        read_index[p]    <= whole;
        read_fraction[p] <= upper[2:0];
        read_range[p]    <= 1'b0;
      end

      pair_fraction[p] <= read_fraction[p];
      pair_range[p]    <= read_range[p];
    end
  end

endmodule
