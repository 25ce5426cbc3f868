module mbf_scoreboard (
  input  logic        clk,
  input  logic        strobe,
  input  logic        rst_n,
  input  logic        window,
  input  logic        checking,
  input  logic        out_valid,
  input  logic [31:0] out_data,
  input  logic        out_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import mbf_model_pkg::*;

  bit [31:0] expected [$];
  bit subsequence = 0;
  longint cycle = 0;
  int received = 0;
  int skipped = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  realtime last_time = 0;

  // after a long stall the first 16 words must follow on and the next one must not
  int burst_left = 0;
  bit burst_gap_due = 0;
  int bursts_checked = 0;

  // The latest fall of rst_n and the bounds after it for out_valid and for a word to be taken. A word is sampled
  // before its edge, so a failure is held until that edge and dropped when rst_n fell in between.
  realtime fall_time = 0;
  real output_bound_ns = 4.8;
  real transfer_bound_ns = 9.6;
  realtime edge_time = 0;
  realtime period = 0;
  realtime sample_time = 0;
  bit holding = 0;
  string held = "";

  function void word_fail(string message);
    if (!holding) bench_fail(message);
    else if (held == "") held = message;
  endfunction

  function void push(bit [31:0] word);
    expected.push_back(word);
  endfunction

  function void restart_figure();
    first_cycle = -1;
    last_cycle = -1;
    received = 0;
    skipped = 0;
  endfunction

  function void expect_burst();
    burst_left = QUEUE_DEPTH;
    burst_gap_due = 1;
  endfunction

  function string describe(bit [31:0] word);
    return $sformatf("%h (patch %0d sub-beam %0d word %0d sum %0d)", word, word[29:28], word[27], word[26:16],
                     $signed(word[15:0]));
  endfunction

  function void check(bit [31:0] word);
    bit [31:0] reference;
    int position;
    if (expected.size() == 0) begin
      word_fail($sformatf("output word %s with none expected", describe(word)));
      return;
    end
    position = 0;
    if (subsequence) begin
      position = -1;
      foreach (expected[i])
        if (expected[i][29:16] == word[29:16]) begin
          position = i;
          break;
        end
      if (position < 0)
        word_fail($sformatf("output word %s is not in the rest of the expected stream (next %s)",
                            describe(word), describe(expected[0])));
    end
    if (burst_left > 0 && position != 0)
      word_fail($sformatf("after a stall, word %0d of the queue skipped %0d words (queue shallower than %0d)",
                          QUEUE_DEPTH - burst_left, position, QUEUE_DEPTH));
    if (burst_left == 0 && burst_gap_due) begin
      if (position == 0)
        word_fail($sformatf("after a stall, %0d words followed on without a gap (queue deeper than %0d)",
                            QUEUE_DEPTH + 1, QUEUE_DEPTH));
      burst_gap_due = 0;
      bursts_checked++;
    end
    if (burst_left > 0) burst_left--;
    repeat (position) void'(expected.pop_front());
    skipped += position;
    reference = expected.pop_front();
    if (word !== reference)
      word_fail($sformatf("output word %0d: got %s, expected %s", received, describe(word), describe(reference)));
    received++;
    if (first_cycle < 0) first_cycle = cycle + 1;
    last_cycle = cycle + 1;
    last_time = $realtime;
  endfunction

  always @(posedge clk) cycle = cycle + 1;

  always @(negedge rst_n) fall_time = $realtime;

  always @(posedge clk) begin
    if (held != "" && !(fall_time > sample_time && $realtime - fall_time < transfer_bound_ns - 0.0005))
      bench_fail(held);
    held = "";
    period = $realtime - edge_time;
    edge_time = $realtime;
  end

  // In a core reset out_valid is low from the output bound or the edge at which the reset acts. Before that it may be
  // low or as in steady operation, and a word taken at an edge within the transfer bound is not checked.
  always @(posedge strobe) begin
    if (checking && rst_n !== 1'b1 && (!window || $realtime - fall_time >= output_bound_ns - 0.0005)) begin
      if (out_valid !== 1'b0) bench_fail("out_valid is not low during a core reset");
    end else if (checking && rst_n !== 1'b1 && edge_time + period - fall_time < transfer_bound_ns - 0.0005) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1 && out_ready === 1'b1)
        bench_fail("out_valid is unknown before a core reset has acted");
    end else if (checking) begin
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        sample_time = $realtime;
        holding = 1;
        check(out_data);
        holding = 0;
      end else if (out_valid !== 1'b0 && out_ready === 1'b1) begin
        bench_fail("out_valid is unknown");
      end
    end
  end

endmodule
