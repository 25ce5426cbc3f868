module mbf_feeder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic        smp_valid,
  input  logic [79:0] smp_data,
  input  logic        emis_start,
  output logic        emis_pending,
  output logic        emis_open,
  output logic        beat_ignored,
  output logic [3:0]  wr_valid,
  output logic [3:0]  wr_first,
  output logic [79:0] wr_data,
  output logic        busy,
  output logic        holding
);

  localparam int BEATS = 16384;
  localparam int STAGES = 7;

  logic        input_valid;
  logic [79:0] input_data;
  logic        window_ready;
  logic        opening;
  logic        accept;
  logic        last_beat;
  logic [13:0] beat_count;
  logic [STAGES-1:0] valid_line;
  logic [STAGES-1:0] first_line;

  // Input registers at the west edge. A beat is taken only while the feeder
  // can use it, and the root gate stays open while one is held, because a beat
  // left here when the gate closes would be counted or open a window later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid && (armed || emis_start || emis_pending || emis_open);
    end
  end

  always_ff @(posedge clk) begin
    input_data <= smp_data;
  end

  // emission window
  // a beat in the same cycle as the start pulse already opens the window, because a
  // start late in the 256-cycle quiet time must not lose beat 0
  assign window_ready = emis_pending | emis_start;
  assign opening = input_valid & window_ready & !emis_open;
  assign accept = input_valid & (window_ready | emis_open);
  assign last_beat = emis_open & (beat_count == 14'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emis_pending <= 1'b0;
      emis_open <= 1'b0;
      beat_count <= '0;
    end else if (opening) begin
      emis_pending <= 1'b0;
      emis_open <= 1'b1;
      beat_count <= 14'd1;
    end else begin
      if (emis_start) begin
        emis_pending <= 1'b1;
      end
      if (accept) begin
        beat_count <= beat_count + 14'd1;
      end
      if (input_valid & last_beat) begin
        emis_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ignored <= 1'b0;
    end else begin
      beat_ignored <= input_valid & armed & !window_ready & !emis_open;
    end
  end

  // stagger, tile t taps stage 2t
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      first_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGES-2:0], accept};
      first_line <= {first_line[STAGES-2:0], opening};
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [19:0] data_line [2*t+1];

    always_ff @(posedge clk) begin
      data_line[0] <= input_data[20*t +: 20];
      for (int s = 1; s <= 2 * t; s++) begin
        data_line[s] <= data_line[s-1];
      end
    end

    assign wr_valid[t] = valid_line[2*t];
    assign wr_first[t] = first_line[2*t];
    assign wr_data[20*t +: 20] = data_line[2*t];
  end

  assign busy = |valid_line;
  assign holding = input_valid;

endmodule
