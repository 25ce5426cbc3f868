diff -ruN a/tb/mbf_tb.sv b/tb/mbf_tb.sv
--- a/tb/mbf_tb.sv
+++ b/tb/mbf_tb.sv
@@ -703,12 +703,19 @@
     end
   endtask
 
+  // a run may hold several tests, each from its own start-up, and only the last one ends it
+  string tests_left [$];
+
   task automatic finish();
     if (scoreboard.expected.size() != 0)
       bench_fail($sformatf("%0d output words never came", scoreboard.expected.size()));
     if (answered_early + answered_after_release > 0)
       $display("COEF accesses open at edge 3 of a core reset: %0d answered by then, %0d after the release",
                answered_early, answered_after_release);
+    if (tests_left.size() != 0) begin
+      $display("test %s passed", test_name);
+      return;
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -2120,17 +2127,308 @@
     finish();
   endtask
 
+  // a beat in the cycle that ends with the reg_clk edge at which arm is cleared, by a CTRL write or by a register
+  // reset that falls after that edge
+  task automatic beat_at_disarm(bit by_reset);
+    longint slot;
+    register_slot();
+    slot = cycle;
+    fork
+      if (!by_reset) write_register(CTRL, 32'h0, 4'hF, 1);
+      begin
+        advance(1);
+        smp_valid = 1'b1;
+        smp_data = noise();
+        advance(1);
+        smp_valid = 1'b0;
+        if (by_reset) register_reset(4);
+      end
+    join
+    if (!by_reset && axi.write_accepted_cycle != slot + 2)
+      bench_fail("bench sequence: the CTRL write missed the edge of the beat");
+  endtask
+
+  // The beat may be counted once, since arm was 1 in its cycle.
+  task automatic check_ignored_at_most_one();
+    logic [31:0] data;
+    read_register(BEATS_IGNORED, data);
+    if (data[15:0] > 16'(shadow.expect_ignored + 1))
+      bench_fail($sformatf("BEATS_IGNORED reads %0d after one beat at the disarming edge", data[15:0]));
+  endtask
+
+  task automatic ignored_after_disarm(bit by_reset);
+    write_register(CTRL, 32'h0000_0001);
+    advance(40);
+    beat_at_disarm(by_reset);
+    advance(8);
+    check_ignored_at_most_one();
+    write_register(BEATS_IGNORED, 32'h0);
+    check_register(BEATS_IGNORED);
+    advance(2000);
+    write_register(CTRL, 32'h0000_0001);
+    advance(40);
+    check_register(BEATS_IGNORED);
+  endtask
+
+  // the beat comes early in setup, and the emission runs on after the disarm
+  task automatic emission_after_early_beat(bit by_reset);
+    longint start;
+    trigger(0, 1);
+    start = cycle;
+    advance(15);
+    beat_at_disarm(by_reset);
+    advance(8);
+    check_ignored_at_most_one();
+    write_register(BEATS_IGNORED, 32'h0);
+    wait_negedge(start + 256);
+    run_window();
+    drain();
+    check_status(0, 0);
+    check_register(BEATS_IGNORED);
+  endtask
+
+  task automatic test_beat_hold();
+    start_up();
+    ignored_after_disarm(0);
+    ignored_after_disarm(1);
+
+    configure(1, 0);
+    emission_after_early_beat(0);
+    write_geometry(40, 400);
+    write_weights();
+    write_register(CTRL, 32'h0000_0001);
+    emission_after_early_beat(1);
+    finish();
+  endtask
+
+  // The trigger is presented for the clk edge three edges after this negedge and reg_rst_n falls before_ns ahead of
+  // that edge, or after it when negative. A trigger sampled before the fall is taken with the configuration before
+  // the reset, one sampled between the fall and edge 1 may be refused, and one from edge 1 on is refused, without a
+  // flag. The window is cut short by a core reset after 64 periods.
+  task automatic trigger_near_register_reset(real before_ns, int phase);
+    bit flagged;
+    bit accepted;
+    bit [10:0] offsets_before [PATCHES];
+    longint start;
+    realtime fall;
+    realtime edge_at;
+    int number;
+    bit early;
+    string outcome;
+    logic [31:0] data;
+    write_geometry(40, 400);
+    write_weights();
+    write_register(CTRL, 32'h0000_0001);
+    register_slot();
+    advance(phase);
+
+    // the model takes the trigger with the configuration before the reset
+    offsets_before = shadow.offset_value;
+    accepted = model.trigger(0, shadow.arm, int'(shadow.last_index), core_in_reset(), flagged);
+    if (!accepted || shadow.start_emission(0) >= 0) bench_fail("bench sequence: trigger not ready");
+    emission_seed = 8 * model.emissions;
+    start = cycle + 3;
+    edge_at = $realtime + 2.0 * period_ns + low_ns;
+    fall = edge_at - before_ns;
+    fork
+      begin
+        #(fall - $realtime);
+        reg_rst_n = 1'b0;
+        shadow.reset();
+      end
+      begin
+        advance(2);
+        trig_valid = 1'b1;
+        trig_index = 3'd0;
+        advance(1);
+        trig_valid = 1'b0;
+        trig_index = 3'(generator.next());
+        advance(4);
+      end
+    join
+    reg_rst_n = 1'b1;
+
+    // Edge of the reset at which the trigger was sampled, 0 for one before edge 1, which is early when it lies
+    // between the fall and edge 1 and may already see the reset.
+    number = 0;
+    early = 0;
+    for (real moment = edge_at; moment > fall; moment -= period_ns) begin
+      if (moment - fall >= assertion_bound_ns - 0.0005) number++;
+      else early = 1;
+    end
+
+    read_register(STATUS, data);
+    shadow.compare_status(data, -1, -1, 0, 0);
+    accepted = data[9] || data[10];
+    outcome = accepted ? "accepted" : "refused";
+    if (early && number > 0) outcome = {outcome, ", with an edge before edge 1"};
+    $display("trigger_reg_reset: fall %0.2f ns ahead of the trigger's edge, edge %0d of the reset, trigger %s",
+             before_ns, number, outcome);
+    if (accepted && number >= 1) bench_fail($sformatf("trigger at edge %0d of a register reset accepted", number));
+    if (!accepted && number == 0 && !early) bench_fail("trigger sampled before a register reset's fall refused");
+    if (accepted) begin
+      wait_negedge(start + 256);
+      fork
+        drive_window(0, 8 * 64);
+        begin
+          wait (beat_number >= 64);
+          check_offsets();
+        end
+      join
+      drain();
+      clear_window();
+    end else begin
+      model.end_window();
+      model.disarm();
+      shadow.offset_value = offsets_before;
+      wait_negedge(start + 256);
+      drive_ignored(8 * 64);
+      advance(60);
+      check_offsets();
+    end
+  endtask
+
+  task automatic test_trigger_reg_reset();
+    real offsets [$];
+    offsets = '{0.3, 1.2, 2.5, 3.7, 4.4, 6.0, 8.0, 9.0, 11.0, 13.5, 16.0, 18.5, -2.0, -11.0};
+    start_up();
+    write_coefficients(0, NORMAL);
+    foreach (offsets[i]) trigger_near_register_reset(offsets[i], i % 2);
+    check_register(BEATS_IGNORED);
+    check_status(0, 0);
+    finish();
+  endtask
+
+  // A COEF read and write are accepted together at a reg_clk edge and wait for the memory, and reg_rst_n falls
+  // offset_ns after that edge. Every half of the words that their addresses could mix to is read back.
+  task automatic register_reset_in_window(int first, int number, real offset_ns);
+    longint mark;
+    int word;
+    int other;
+    int half;
+    word = first + number % 8;
+    other = first + 7 - number % 8;
+    half = number % 2;
+    mark = axi.write_accepted_cycle;
+    register_slot();
+    fork
+      read_coefficient_half(other, 1 - half, 1, 1);
+      write_coefficient_half(word, half, generator.next(), 1, 1);
+      begin
+        wait (axi.write_accepted_cycle != mark);
+        @(posedge clk);
+        #(offset_ns);
+        reg_rst_n = 1'b0;
+        shadow.reset();
+        advance(4);
+        reg_rst_n = 1'b1;
+      end
+    join
+    for (int index = 0; index < 8; index++) check_coefficient(first + index);
+  endtask
+
+  task automatic test_reg_clock_reset();
+    real offsets [$];
+    int number;
+    offsets = '{-3.6, -2.4, -1.2, -0.6, -0.3, 0.3, 0.6};
+    start_up();
+    for (int word = 952; word < 976; word++) write_coefficient(word, {generator.next(), generator.next()});
+
+    // falls around the two clk edges of each of two reg_clk cycles after the acceptance
+    number = 0;
+    for (int edges = 1; edges <= 4; edges++)
+      foreach (offsets[i]) begin
+        register_reset_in_window(960, number, edges * period_ns + offsets[i]);
+        number++;
+      end
+    for (int word = 952; word < 976; word++) check_coefficient(word);
+    check_status(0, 0);
+    finish();
+  endtask
+
+  // A COEF write waits behind setup's coefficient reads, and a core or register reset falls before_ns ahead of the
+  // clk edge that ends cycle at after the trigger. A write accepted before a core reset completes after it.
+  task automatic reset_in_setup_reads(bit core, int word, int at, real before_ns);
+    longint start;
+    if (!shadow.arm) write_register(CTRL, 32'h0000_0001);
+    register_slot();
+    trigger(0, 1);
+    start = cycle;
+    fork
+      begin
+        advance(6);
+        write_coefficient_half(word, 1, generator.next(), !core);
+      end
+      begin
+        wait_negedge(start + at - 1);
+        if (core) assert_core_reset(low_ns - before_ns);
+        else assert_register_reset(low_ns - before_ns);
+        advance(4);
+        release_reset(core);
+      end
+    join
+    clear_window();
+  endtask
+
+  task automatic test_coef_reset_edges();
+    int core_cycles [$];
+    int register_cycles [$];
+    real leads [$];
+    core_cycles = '{20, 47, 80, 111, 128, 131, 132, 133, 134, 136};
+    register_cycles = '{25, 63, 101, 129, 131, 133, 135};
+    leads = '{0.3, 1.1, 2.3, 3.5, 0.6};
+    start_up();
+    write_coefficients(0, NORMAL);
+    for (int word = 896; word < 936; word++) write_coefficient(word, {generator.next(), generator.next()});
+    write_register(CTRL, 32'h0000_0001);
+
+    // core resets during the reads, then register resets ahead of reg_clk edges, which are odd cycles here
+    foreach (core_cycles[i]) reset_in_setup_reads(1, 900 + i, core_cycles[i], leads[i % leads.size()]);
+    foreach (register_cycles[i])
+      reset_in_setup_reads(0, 920 + i, register_cycles[i], leads[(i + 2) % leads.size()]);
+
+    // read back
+    for (int word = 0; word < 128; word++) check_coefficient(word);
+    for (int word = 896; word < 936; word++) check_coefficient(word);
+    check_status(-1, -1, 0);
+    finish();
+  endtask
+
   initial begin
     int seed;
+    int first;
+    string test_list;
     model = new();
     shadow = new(model);
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     generator = new(seed);
     void'($value$plusargs("test=%s", test_name));
+    test_list = test_name;
+    test_name = "";
     #(0.5);
     rst_n = 1'b0;
     core_held = 1;
     @(negedge clk);
+    first = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == ",") begin
+        tests_left.push_back(test_list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+    first = 1;
+    while (tests_left.size() != 0) begin
+      test_name = tests_left.pop_front();
+      if (!first) begin
+        model = new();
+        shadow = new(model);
+      end
+      first = 0;
+      run_test();
+    end
+  end
+
+  task automatic run_test();
     $display("test %s, clk period %0.3f ns", test_name, period_ns);
     case (test_name)
       "workload": test_workload();
@@ -2145,8 +2443,12 @@
       "backpressure": test_backpressure();
       "frames": test_frames();
       "vectors": test_vectors();
+      "beat_hold": test_beat_hold();
+      "trigger_reg_reset": test_trigger_reg_reset();
+      "reg_clock_reset": test_reg_clock_reset();
+      "coef_reset_edges": test_coef_reset_edges();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
-  end
+  endtask
 
 endmodule
