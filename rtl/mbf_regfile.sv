module mbf_regfile #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [2:0]              write_beat,
  input  logic [19:0]             wr_data,
  input  logic [1:0]              read_row,
  input  logic [3:0][3:0]         read_index,
  input  logic [3:0]              history_count,
  output logic [3:0][9:0]         pair_newer,
  output logic [3:0][9:0]         pair_older
);

  localparam int PAIRS = HISTORY_DEPTH - 1;

  logic [19:0]                             write_data;
  logic [15:0]                             element_enable;
  logic [15:0]                             element_clk;
  logic [15:0][PAIRS-1:0][19:0]            pairs;

  // write port
  always_ff @(posedge clk) begin
    write_data <= wr_data;
  end

  for (genvar e = 0; e < 16; e++) begin : g_element
    logic [HISTORY_DEPTH-1:0][9:0] history;

    assign element_enable[e] = write_valid && (write_beat == 3'(e / 2));

    mbf_clock_gate u_gate (
      .clk         (clk),
      .enable      (element_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (element_clk[e])
    );

    // age 0 is the newest sample, so a write shifts the whole history
    always_ff @(posedge element_clk[e]) begin
      history[0] <= write_data[10*(e%2) +: 10];
      for (int age = 1; age < HISTORY_DEPTH; age++) begin
        history[age] <= history[age-1];
      end
    end

    for (genvar k = 0; k < PAIRS; k++) begin : g_pair
      assign pairs[e][k] = {history[k+1], history[k]};
    end
  end

  // pair-read ports, port p on row p
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [19:0] selected;
    logic        newer_filled;
    logic        older_filled;

    always_comb begin
      selected = '0;
      for (int row_slot = 0; row_slot < 4; row_slot++) begin
        for (int k = 0; k < PAIRS; k++) begin
          selected |= {20{read_row == 2'(row_slot) && read_index[p] == 4'(k)}} & pairs[4*row_slot+p][k];
        end
      end
    end

    // ages written before the emission started read as zero
    assign newer_filled = {1'b0, read_index[p]} < {1'b0, history_count};
    assign older_filled = {1'b0, read_index[p]} + 5'd1 < {1'b0, history_count};

    always_ff @(posedge clk) begin
      pair_newer[p] <= newer_filled ? selected[9:0] : 10'd0;
      pair_older[p] <= older_filled ? selected[19:10] : 10'd0;
    end
  end

endmodule
