module mbf_tile #(
  parameter int HISTORY_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        wr_valid,
  input  logic        wr_first,
  input  logic [19:0] wr_data,
  input  logic        coef_valid,
  input  logic [4:0]  coef_index,
  input  logic [63:0] coef_data,
  input  logic [15:0] coef_apod,
  output logic        sum_valid,
  output logic        sum_beam,
  output logic [11:0] sum_data,
  output logic        sum_range
);

  if (HISTORY_DEPTH < 6 || HISTORY_DEPTH > 12) begin : g_depth_check
    $error("HISTORY_DEPTH must be 6 to 12");
  end

  logic             tile_clk;
  logic             write_valid;
  logic [2:0]       write_beat;
  logic [3:0]       history_count;
  logic [7:0]       write_group;
  logic [2:0]       read_group;
  logic [1:0]       read_row;
  logic             value_valid;
  logic [2:0]       value_slot;
  logic             load_valid;
  logic [1:0]       load_lane;
  logic [63:0]      load_data;
  logic             weight_load;
  logic [15:0]      weight_data;
  logic [3:0][3:0]  read_index;
  logic [3:0][2:0]  pair_fraction;
  logic [3:0]       pair_range;
  logic [3:0][9:0]  pair_newer;
  logic [3:0][9:0]  pair_older;
  logic [3:0][9:0]  value;
  logic [3:0]       value_range;

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  mbf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  mbf_tile_ctrl #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_ctrl (
    .clk           (tile_clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_first      (wr_first),
    .coef_valid    (coef_valid),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .coef_apod     (coef_apod),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .history_count (history_count),
    .write_group   (write_group),
    .read_group    (read_group),
    .read_row      (read_row),
    .value_valid   (value_valid),
    .value_slot    (value_slot),
    .load_valid    (load_valid),
    .load_lane     (load_lane),
    .load_data     (load_data),
    .weight_load   (weight_load),
    .weight_data   (weight_data)
  );

  mbf_delay_state #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_delay_state (
    .clk           (tile_clk),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_lane     (load_lane),
    .load_data     (load_data),
    .write_group   (write_group),
    .read_group    (read_group),
    .read_index    (read_index),
    .pair_fraction (pair_fraction),
    .pair_range    (pair_range)
  );

  mbf_regfile #(
    .HISTORY_DEPTH (HISTORY_DEPTH)
  ) u_regfile (
    .clk           (tile_clk),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_beat    (write_beat),
    .wr_data       (wr_data),
    .read_row      (read_row),
    .read_index    (read_index),
    .history_count (history_count),
    .pair_newer    (pair_newer),
    .pair_older    (pair_older)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port
    mbf_interp u_interp (
      .clk      (tile_clk),
      .newer    (pair_newer[p]),
      .older    (pair_older[p]),
      .fraction (pair_fraction[p]),
      .value    (value[p])
    );
  end

  // range flags beside the interpolator outputs
  always_ff @(posedge tile_clk) begin
    value_range <= pair_range;
  end

  // sum_valid rises 13 cycles (sub-beam 0) and 14 cycles (sub-beam 1) after
  // the cycle in which beat 7 of the period was accepted
  mbf_beam_sum u_beam_sum (
    .clk         (tile_clk),
    .rst_n       (rst_n),
    .weight_load (weight_load),
    .weight_data (weight_data),
    .value_valid (value_valid),
    .value_slot  (value_slot),
    .value       (value),
    .value_range (value_range),
    .sum_valid   (sum_valid),
    .sum_beam    (sum_beam),
    .sum_data    (sum_data),
    .sum_range   (sum_range)
  );

endmodule
