module mbf_out_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [31:0] push_data,
  output logic        overflow,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,
  output logic        busy
);

  // the output register is the head and the buffer holds the other fifteen words
  localparam int ENTRIES = 15;

  logic [31:0]        buffer [ENTRIES];
  logic [31:0]        next_word;
  logic [3:0]         held;
  logic [ENTRIES-1:0] read_select;
  logic [ENTRIES-1:0] write_select;
  logic               full;
  logic               push;
  logic               take;
  logic               refill;
  logic               bypass;
  logic               store;

  assign full = out_valid & (held == 4'(ENTRIES));
  assign push = push_valid & !full;
  assign take = !out_valid | out_ready;
  assign refill = take & (held != 4'd0);
  assign bypass = take & (held == 4'd0) & push;
  assign store = push & !bypass;

  // buffer
  // every accepted push is written into the free entry at the write pointer, even when
  // it goes straight to the head, to keep out_ready off the entries' enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push & write_select[i]) begin
        buffer[i] <= push_data;
      end
    end
  end

  always_comb begin
    next_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      next_word = next_word | (read_select[i] ? buffer[i] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= ENTRIES'(1);
      write_select <= ENTRIES'(1);
    end else begin
      if (store) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      if (refill) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      held <= held + 4'(store) - 4'(refill);
    end
  end

  // head register at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (take) begin
      out_valid <= refill | push;
      if (refill) begin
        out_data <= next_word;
      end else if (push) begin
        out_data <= push_data;
      end
    end
  end

  // dropped push
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= push_valid & full;
    end
  end

  assign busy = out_valid;

endmodule
