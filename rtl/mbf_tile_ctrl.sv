module mbf_tile_ctrl #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic        coef_valid,
  input  logic [4:0]  coef_index,
  input  logic [63:0] coef_data,
  input  logic [15:0] coef_apod,
  output logic        write_valid,
  output logic [2:0]  write_beat,
  output logic [3:0]  history_count,
  output logic [7:0]  write_group,
  output logic [2:0]  read_group,
  output logic [1:0]  read_row,
  output logic        value_valid,
  output logic [2:0]  value_slot,
  output logic        load_valid,
  output logic [1:0]  load_lane,
  output logic [63:0] load_data,
  output logic        weight_load,
  output logic [15:0] weight_data
);

  localparam logic [3:0] FULL = 4'(HISTORY_DEPTH);

  logic [4:0] load_index;
  logic [2:0] beat;
  logic [2:0] beat_now;
  logic       period_done;
  logic       active;
  logic [2:0] slot;
  logic       pair_valid;
  logic [2:0] pair_slot;

  // beat counter, resynchronized by the first beat of an emission
  assign beat_now    = wr_first ? 3'd0 : beat;
  assign period_done = wr_valid && beat_now == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat        <= 3'd0;
      write_valid <= 1'b0;
      write_beat  <= 3'd0;
    end else begin
      if (wr_valid) begin
        beat <= beat_now + 3'd1;
      end
      write_valid <= wr_valid;
      write_beat  <= beat_now;
    end
  end

  // periods of the emission held in the history, saturating at its depth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_count <= 4'd0;
    end else if (wr_valid && wr_first) begin
      history_count <= 4'd0;
    end else if (period_done && history_count != FULL) begin
      history_count <= history_count + 4'd1;
    end
  end

  // read schedule, eight cycles from the one after beat 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot   <= 3'd0;
    end else if (period_done) begin
      active <= 1'b1;
      slot   <= 3'd0;
    end else if (active) begin
      active <= slot != 3'd7;
      slot   <= slot + 3'd1;
    end
  end

  assign read_row = slot[2:1];

  // the integer part for cycle c is registered in cycle c-1
  assign read_group = active ? slot + 3'd1 : 3'd0;

  // group written at the next edge, kept one-hot so that no decode sits in
  // front of the update adders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= 8'd0;
    end else if (coef_valid) begin
      write_group <= 8'd1 << {coef_index[4:3], coef_index[0]};
    end else if (period_done) begin
      write_group <= 8'd1;
    end else if (active) begin
      write_group <= {write_group[6:0], 1'b0};
    end else begin
      write_group <= 8'd0;
    end
  end

  // tags beside the pair and interpolator registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      pair_valid  <= active;
      value_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_slot  <= slot;
    value_slot <= pair_slot;
  end

  // coefficient broadcast, registered at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_index  <= coef_index;
    load_data   <= coef_data;
    weight_data <= coef_apod;
  end

  // setup broadcasts coefficients before the window opens, and a step needs
  // beats in the window, so a load never meets the read schedule
  property load_apart_from_steps;
    @(posedge clk) disable iff (!rst_n) !(coef_valid && (period_done || active));
  endproperty

  assert property (load_apart_from_steps);

  assign load_lane   = load_index[2:1];
  assign weight_load = load_valid && load_index == 5'd0;

endmodule
