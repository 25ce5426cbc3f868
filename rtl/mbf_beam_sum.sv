module mbf_beam_sum (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             weight_load,
  input  logic [15:0]      weight_data,
  input  logic             value_valid,
  input  logic [2:0]       value_slot,
  input  logic [3:0][9:0]  value,
  input  logic [3:0]       value_range,
  output logic             sum_valid,
  output logic             sum_beam,
  output logic [11:0]      sum_data,
  output logic             sum_range
);

  logic [7:0]          weight_beam0;
  logic [7:0]          weight_beam1;
  logic                quad_valid;
  logic [2:0]          quad_slot;
  logic signed [11:0]  quad_sum;
  logic                quad_range;
  logic signed [13:0]  partial;
  logic                partial_range;
  logic signed [13:0]  earlier;
  logic                earlier_range;
  logic signed [13:0]  accumulated;
  logic                accumulated_range;
  logic                partial_valid;
  logic                partial_beam;
  logic [7:0]          weight;
  logic                product_valid;
  logic                product_beam;
  logic signed [21:0]  product;
  logic                product_range;
  logic signed [21:0]  rounded;

  // apodization weights
  always_ff @(posedge clk) begin
    if (weight_load) begin
      weight_beam0 <= weight_data[7:0];
      weight_beam1 <= weight_data[15:8];
    end
  end

  // four ports of one read
  always_ff @(posedge clk) begin
    quad_sum   <= 12'($signed(value[0])) + 12'($signed(value[1])) + 12'($signed(value[2])) + 12'($signed(value[3]));
    quad_range <= |value_range;
    quad_slot  <= value_slot;
  end

  // the two sub-beams alternate, so each adds onto the sum from two cycles before
  assign accumulated       = 14'(quad_sum) + (quad_slot[2:1] == 2'd0 ? 14'sd0 : earlier);
  assign accumulated_range = quad_range || (quad_slot[2:1] != 2'd0 && earlier_range);

  always_ff @(posedge clk) begin
    partial       <= accumulated;
    partial_range <= accumulated_range;
    earlier       <= partial;
    earlier_range <= partial_range;
    partial_beam  <= quad_slot[0];
  end

  // apodization
  assign weight = partial_beam ? weight_beam1 : weight_beam0;

  always_ff @(posedge clk) begin
    product       <= partial * $signed({1'b0, weight});
    product_range <= partial_range;
    product_beam  <= partial_beam;
  end

  // round half up to 12 bits
  assign rounded = product + 22'sd512;

  always_ff @(posedge clk) begin
    sum_data  <= 12'(rounded >>> 10);
    sum_range <= product_range;
    sum_beam  <= product_beam;
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid    <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      quad_valid    <= value_valid;
      partial_valid <= quad_valid && quad_slot[2:1] == 2'd3;
      product_valid <= partial_valid;
      sum_valid     <= product_valid;
    end
  end

endmodule
