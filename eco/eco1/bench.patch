--- a/tb/mbf_model_pkg.sv
+++ b/tb/mbf_model_pkg.sv
@@ -14,6 +14,7 @@
   localparam logic [15:0] CTRL = 16'h0000;
   localparam logic [15:0] STATUS = 16'h0004;
   localparam logic [15:0] BEATS_IGNORED = 16'h0008;
+  localparam logic [15:0] WORDS_DROPPED = 16'h000C;
   localparam logic [15:0] APOD0 = 16'h0010;
   localparam logic [15:0] APOD1 = 16'h0014;
   localparam logic [15:0] PATCH_POS = 16'h0020;
@@ -36,7 +37,7 @@
   function automatic bit address_mapped(logic [15:0] address);
     if (address[1:0] != 2'b00) return 0;
     if (address >= COEF && address < 16'hA000) return 1;
-    if (address == CTRL || address == STATUS || address == BEATS_IGNORED) return 1;
+    if (address == CTRL || address == STATUS || address == BEATS_IGNORED || address == WORDS_DROPPED) return 1;
     if (address == APOD0 || address == APOD1) return 1;
     if (address >= PATCH_POS && address < PATCH_POS + 16) return 1;
     if (address >= SRC_XY && address < SRC_XY + 64) return 1;
@@ -347,6 +348,7 @@
     bit expect_overflow;
     bit expect_trig_ignored;
     int expect_ignored;
+    int expect_dropped;
 
     function new(mbf_model handle);
       model = handle;
@@ -372,6 +374,7 @@
       expect_overflow = 0;
       expect_trig_ignored = 0;
       expect_ignored = 0;
+      expect_dropped = 0;
       model.range_seen = 0;
     endfunction
 
@@ -402,6 +405,8 @@
         if (strobes[0] && data[2]) model.range_seen = 0;
       end else if (address == BEATS_IGNORED) begin
         expect_ignored = 0;
+      end else if (address == WORDS_DROPPED) begin
+        expect_dropped = 0;
       end else if (address == APOD0 || address == APOD1) begin
         apod[address[2]] = merge(apod[address[2]], data, strobes);
       end else if (address >= PATCH_POS && address < PATCH_POS + 16) begin
@@ -426,6 +431,7 @@
       if (address >= COEF) return coef[10'((address - COEF) >> 3)][32 * address[2] +: 32];
       if (address == CTRL) return ctrl_value;
       if (address == BEATS_IGNORED) return expect_ignored > 32'hFFFF ? 32'hFFFF : 32'(expect_ignored);
+      if (address == WORDS_DROPPED) return expect_dropped > 32'hFFFF ? 32'hFFFF : 32'(expect_dropped);
       if (address == APOD0 || address == APOD1) return apod[address[2]];
       if (address >= PATCH_POS && address < PATCH_POS + 16) return position[address[3:2]];
       if (address >= SRC_XY && address < SRC_XY + 64)
@@ -434,6 +440,11 @@
       return 32'h0;
     endfunction
 
+    function void drops(int count);
+      expect_dropped += count;
+      if (count > 0) expect_overflow = 1;
+    endfunction
+
     function void finish_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobes, logic [1:0] response,
                                bit aborted);
       if (aborted) bench_fail($sformatf("write %h was cut off by a register reset", address));
--- a/tb/mbf_tb.sv
+++ b/tb/mbf_tb.sv
@@ -661,8 +661,8 @@
     bit aborted;
     bit [31:0] old_value;
     bit [31:0] new_value;
-    logic [15:0] unmapped [14];
-    unmapped = '{16'h000C, 16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0090, 16'h00C0, 16'h00FC, 16'h0100,
+    logic [15:0] unmapped [13];
+    unmapped = '{16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0090, 16'h00C0, 16'h00FC, 16'h0100,
                  16'h1000, 16'h4000, 16'h7FFC, 16'hA000, 16'hFFFC};
     start_up();
     write_geometry(40, 400);
@@ -705,6 +705,8 @@
     for (int p = 0; p < PATCHES; p++) write_register(OFFSET + 16'(4 * p), generator.next());
     check_offsets();
     check_configuration();
+    write_register(WORDS_DROPPED, generator.next());
+    check_register(WORDS_DROPPED);
 
     // a read and a write of one address presented together
     old_value = shadow.apod[0];
@@ -1573,7 +1575,242 @@
     finish();
   endtask
 
+  // the first count words stay expected, the rest can no longer come out
+  function automatic void keep_words(int count);
+    while (scoreboard.expected.size() > count) void'(scoreboard.expected.pop_back());
+  endfunction
+
+  // With a push in every cycle and 15 words in the queue, out_ready low at edge low fills the queue, so the push of
+  // the next cycle is dropped and counted at the first reg_clk edge at or after edge low + 3. The reg_clk edges are
+  // slot + 2n.
+  function automatic longint counting_edge(longint low, longint slot);
+    return (low + 3 - slot) % 2 == 0 ? low + 3 : low + 4;
+  endfunction
+
+  // out_ready low at the edges planned + offsets around a clearing write or a read of WORDS_DROPPED, presented so that
+  // it is accepted at the reg_clk edge planned, with address and data together (order 0) or one reg_clk edge apart.
+  // A clear takes effect at the edge at which the later of its address and data is accepted.
+  task automatic drop_trial(bit clear, int offsets [$], logic [3:0] strobes = 4'hF, int order = 0);
+    longint slot;
+    longint planned;
+    longint accepted;
+    longint low [$];
+    int skipped;
+    int previous;
+    int counted;
+    int kept;
+    int expected;
+    logic [31:0] data;
+    skipped = scoreboard.skipped;
+    previous = shadow.expect_dropped;
+    register_slot();
+    slot = cycle;
+    planned = slot + 16;
+    foreach (offsets[i]) low.push_back(planned + longint'(offsets[i]));
+    mbf_bus::write_order = order;
+    mbf_bus::write_lag = 1;
+    fork
+      begin
+        wait_negedge(planned - (order == 0 ? 2 : 4));
+        if (clear) write_register(WORDS_DROPPED, generator.next(), strobes, 1);
+        else read_register(WORDS_DROPPED, data, 1);
+      end
+      while (cycle < planned + 8) begin
+        out_ready = 1'b1;
+        foreach (low[i]) if (low[i] == cycle + 1) out_ready = 1'b0;
+        @(negedge clk);
+      end
+    join
+    out_ready = 1'b1;
+    mbf_bus::write_order = 0;
+    mbf_bus::write_lag = 0;
+
+    // a clear keeps the drops counted at its own edge, a read returns those counted up to its edge
+    accepted = clear ? axi.write_accepted_cycle : axi.read_accepted_cycle;
+    counted = 0;
+    kept = 0;
+    foreach (low[i]) begin
+      if (counting_edge(low[i], slot) <= accepted) counted++;
+      if (counting_edge(low[i], slot) >= accepted) kept++;
+    end
+    wait_negedge(planned + 40);
+    if (scoreboard.skipped - skipped != low.size())
+      bench_fail($sformatf("bench sequence: %0d words dropped for %0d edges with out_ready low",
+                           scoreboard.skipped - skipped, low.size()));
+    if (clear) begin
+      shadow.drops(low.size());
+      shadow.expect_dropped = kept;
+    end else begin
+      expected = previous + counted > 32'hFFFF ? 32'hFFFF : previous + counted;
+      if (data !== 32'(expected))
+        bench_fail($sformatf("WORDS_DROPPED read at edge %0d reads %h, expected %h", accepted - planned, data, expected));
+      shadow.drops(low.size());
+    end
+    check_register(WORDS_DROPPED);
+  endtask
+
+  // A word is dropped in every cycle across a register reset's release up to edge 12. The drops counted at edge 6
+  // or earlier are lost, so a read from the first cycle, accepted at edge 8, returns the two counted there, and eight
+  // count in all.
+  task automatic drops_across_register_reset();
+    longint low_from;
+    longint released;
+    int skipped;
+    logic [31:0] data;
+    skipped = scoreboard.skipped;
+    out_ready = 1'b0;
+    low_from = cycle;
+    advance(30);
+    assert_register_reset(0.29 * period_ns);
+    advance(60);
+    reg_rst_n = 1'b1;
+    released = cycle;
+    fork
+      read_register(WORDS_DROPPED, data, 1);
+      begin
+        wait_negedge(released + 11);
+        out_ready = 1'b1;
+      end
+    join
+    if (axi.read_accepted_cycle != released + 8)
+      bench_fail($sformatf("read from the first cycle after a register reset accepted at edge %0d, not 8",
+                           axi.read_accepted_cycle - released));
+    if (data !== 32'd2)
+      bench_fail($sformatf("WORDS_DROPPED read at edge 8 after a register reset reads %h, expected 2", data));
+    wait_negedge(released + 50);
+    if (scoreboard.skipped - skipped != released + 11 - low_from)
+      bench_fail($sformatf("bench sequence: %0d words dropped for %0d edges with out_ready low",
+                           scoreboard.skipped - skipped, released + 11 - low_from));
+    shadow.drops(8);
+    check_register(WORDS_DROPPED);
+  endtask
+
+  // Words are dropped in every cycle from edge low_from + 2 up to a core reset asserted delay_ns after this negedge.
+  // The drop in the cycle that ends with the last edge before the assertion is lost, and every earlier one counts.
+  task automatic core_reset_in_drops(longint low_from, real delay_ns);
+    shadow.drops(int'(cycle - low_from) - 2);
+    keep_words(0);
+    assert_core_reset(delay_ns);
+    advance(12);
+    check_register(WORDS_DROPPED);
+    check_status(-1, -1, 1, 0);
+    out_ready = 1'b1;
+  endtask
+
+  // a read presented in the first cycle after a core reset is taken at the first reg_clk edge, edge 1 or 2
+  task automatic read_after_core_reset();
+    longint released;
+    longint first;
+    release_core_reset();
+    released = cycle;
+    first = axi.edge_last ? 2 : 1;
+    check_register(WORDS_DROPPED, 1);
+    if (axi.read_accepted_cycle - released != first)
+      bench_fail($sformatf("read from the first cycle after a core reset accepted at edge %0d, not %0d",
+                           axi.read_accepted_cycle - released, first));
+    advance(12);
+    check_register(WORDS_DROPPED);
+  endtask
+
+  // WORDS_DROPPED from its reset value
+  task automatic count_drops();
+    longint low_from;
+    bit phase;
+    check_register(WORDS_DROPPED);
+    configure(1, 0);
+    scoreboard.subsequence = 1;
+
+    // a last emission under out_ready low keeps its first 16 words
+    out_ready = 1'b0;
+    trigger(0, 1);
+    setup_wait();
+    drive_window();
+    advance(64);
+    shadow.drops(BEATS - QUEUE_DEPTH);
+    check_register(WORDS_DROPPED);
+    check_status(0, 0);
+    keep_words(QUEUE_DEPTH);
+
+    // the queue stays full, so the next three lose every word
+    repeat (3) begin
+      trigger(0, 1);
+      setup_wait();
+      drive_window();
+      keep_words(QUEUE_DEPTH);
+      shadow.drops(BEATS);
+    end
+    advance(64);
+    check_register(WORDS_DROPPED);
+
+    trigger(0, 1);
+    setup_wait();
+    fork
+      drive_window(0, 2048);
+      begin
+        // saturation, with at least 360 drops in this emission since every sum is pushed within 32 cycles of its
+        // period's last beat
+        wait (beat_number >= 400);
+        shadow.drops(400 - 40);
+        check_register(WORDS_DROPPED);
+        out_ready = 1'b1;
+        advance(40);
+        check_register(WORDS_DROPPED);
+
+        // clears with every kind of strobe, and reads, met by drops
+        drop_trial(1, '{-12, -5});
+        drop_trial(1, '{-12, -4}, 4'h0);
+        drop_trial(1, '{-12, -3}, 4'h1);
+        drop_trial(1, '{-12, -4, -3}, 4'h2);
+        drop_trial(1, '{-12, -6, -5}, 4'h4);
+        drop_trial(1, '{-12, -5, -4}, 4'h8);
+        drop_trial(1, '{-12, -6, -5, -4, -3}, 4'h3, 1);
+        drop_trial(1, '{-12, -5, -4, -2}, 4'hC, 2);
+        drop_trial(0, '{-12, -5, -4, -3, -2});
+        drop_trial(0, '{-4, -1});
+
+        drops_across_register_reset();
+        drop_trial(0, '{-4, -3, -2});
+
+        wait (beat_number >= 2048 - 40);
+        out_ready = 1'b0;
+        low_from = cycle;
+      end
+    join
+
+    // core resets while words are dropped, asserted in both reg_clk phases and released in both
+    phase = axi.edge_last;
+    core_reset_in_drops(low_from, 0.37 * period_ns);
+    register_slot();
+    read_after_core_reset();
+    configure(0, 0);
+    out_ready = 1'b0;
+    trigger(0, 1);
+    setup_wait();
+    fork
+      drive_window(0, 2048);
+      begin
+        // 15 words in the queue again, and the count cleared
+        wait (beat_number >= 400);
+        out_ready = 1'b1;
+        advance(40);
+        write_register(WORDS_DROPPED, generator.next());
+        check_register(WORDS_DROPPED);
+        wait (beat_number >= 2048 - 40);
+        out_ready = 1'b0;
+        low_from = cycle;
+      end
+    join
+    // the last periods' sums are still being pushed, so a cycle's wait keeps the drops going
+    if (axi.edge_last == phase) advance(1);
+    core_reset_in_drops(low_from, low_ns - 0.010);
+    register_slot();
+    advance(1);
+    read_after_core_reset();
+    check_status(0, 0);
+  endtask
+
   task automatic test_backpressure();
+    int skipped;
     start_up();
     configure(1, 0);
     scoreboard.subsequence = 1;
@@ -1605,6 +1842,7 @@
         reg_rst_n = 1'b1;
         advance(8);
         check_status(1, 0, 0, 0);
+        skipped = scoreboard.skipped;
         out_ready = 1'b0;
         advance(1000);
         repeat (2000) begin
@@ -1619,9 +1857,14 @@
     if (scoreboard.skipped == 0) bench_fail("no word was dropped");
     if (scoreboard.bursts_checked != 6) bench_fail("queue depth checks did not run");
     shadow.expect_overflow = 1;
+    shadow.drops(scoreboard.skipped - skipped);
+    check_register(WORDS_DROPPED);
     check_status(0, 0);
     write_register(STATUS, 32'h1);
     check_status(0, 0);
+
+    register_reset(10);
+    count_drops();
     finish();
   endtask
 
