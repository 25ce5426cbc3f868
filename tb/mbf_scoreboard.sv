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
    if (expected.size() == 0)
      bench_fail($sformatf("output word %s with none expected", describe(word)));
    position = 0;
    if (subsequence) begin
      position = -1;
      foreach (expected[i])
        if (expected[i][29:16] == word[29:16]) begin
          position = i;
          break;
        end
      if (position < 0)
        bench_fail($sformatf("output word %s is not in the rest of the expected stream (next %s)",
                             describe(word), describe(expected[0])));
    end
    if (burst_left > 0 && position != 0)
      bench_fail($sformatf("after a stall, word %0d of the queue skipped %0d words (queue shallower than %0d)",
                           QUEUE_DEPTH - burst_left, position, QUEUE_DEPTH));
    if (burst_left == 0 && burst_gap_due) begin
      if (position == 0)
        bench_fail($sformatf("after a stall, %0d words followed on without a gap (queue deeper than %0d)",
                             QUEUE_DEPTH + 1, QUEUE_DEPTH));
      burst_gap_due = 0;
      bursts_checked++;
    end
    if (burst_left > 0) burst_left--;
    repeat (position) void'(expected.pop_front());
    skipped += position;
    reference = expected.pop_front();
    if (word !== reference)
      bench_fail($sformatf("output word %0d: got %s, expected %s", received, describe(word), describe(reference)));
    received++;
    if (first_cycle < 0) first_cycle = cycle + 1;
    last_cycle = cycle + 1;
    last_time = $realtime;
  endfunction

  always @(posedge clk) cycle = cycle + 1;

  // before a core reset has acted out_valid may be low or as in steady operation, and no word is checked
  always @(posedge strobe) begin
    if (checking && rst_n !== 1'b1 && !window) begin
      if (out_valid !== 1'b0) bench_fail("out_valid is not low during a core reset");
    end else if (checking && rst_n !== 1'b1) begin
      if (out_valid !== 1'b0 && out_valid !== 1'b1 && out_ready === 1'b1)
        bench_fail("out_valid is unknown before a core reset has acted");
    end else if (checking) begin
      if (out_valid === 1'b1 && out_ready === 1'b1) check(out_data);
      else if (out_valid !== 1'b0 && out_ready === 1'b1)
        bench_fail("out_valid is unknown");
    end
  end

endmodule
