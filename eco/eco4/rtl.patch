diff -ruN a/rtl/mbf_clock_reset.sv b/rtl/mbf_clock_reset.sv
--- a/rtl/mbf_clock_reset.sv
+++ b/rtl/mbf_clock_reset.sv
@@ -11,6 +11,7 @@
   output logic core_ready,
   output logic divider_rst_n,
   output logic register_rst_n,
+  output logic config_rst_n,
   output logic reg_ready
 );
 
@@ -37,14 +38,33 @@
   );
 
   // register divider and phase
+  // The divider is the enable of reg_clk's gate, whose latch closes at the
+  // rising clk edge, so the register reset clears it at a clk edge and never
+  // between edges. Every reg_clk pulse is then whole. reg_phase is an output
+  // and follows the reset at once.
   logic divider;
 
-  always_ff @(posedge clk or negedge divider_rst_n) begin
+  always_ff @(posedge clk) begin
     if (!divider_rst_n) begin
       divider <= 1'b0;
-      reg_phase <= 1'b0;
     end else begin
       divider <= !divider;
+    end
+  end
+
+  mbf_edge_check #(
+    .WIDTH (1)
+  ) u_divider_check (
+    .clk       (clk),
+    .start     (reg_ready),
+    .test_mode (test_mode),
+    .value     (divider)
+  );
+
+  always_ff @(posedge clk or negedge divider_rst_n) begin
+    if (!divider_rst_n) begin
+      reg_phase <= 1'b0;
+    end else begin
       reg_phase <= !divider;
     end
   end
@@ -97,9 +117,13 @@
     .q     (reg_ready_sync)
   );
 
+  // In test mode the core's reset is the pin itself, so the test arm takes the
+  // pin. Taking core_rst_n would leave a path from the core synchronizer
+  // through both bypasses to the AXI ready outputs, which no mode has but a
+  // timer with test_mode free, and the top's timing views, would time.
   mbf_test_mux u_core_ready_bypass (
     .functional (core_ready_sync),
-    .test       (core_rst_n),
+    .test       (rst_n),
     .test_mode  (test_mode),
     .selected   (core_ready)
   );
@@ -111,4 +135,17 @@
     .selected   (reg_ready)
   );
 
+  // The configuration that setup copies at a trigger is cleared from a clk
+  // register that follows the divider's reset, so a register reset clears it
+  // just after the first clk edge that sees the reset and never between edges.
+  // It is released with the divider, long before the first write. In test
+  // mode it takes the pin, which the divider's bypass would pass anyway.
+  mbf_sync_clear u_config_reset (
+    .clk       (clk),
+    .rst_n_in  (divider_rst_n),
+    .rst_n_pin (reg_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (config_rst_n)
+  );
+
 endmodule
diff -ruN a/rtl/mbf_compound.sv b/rtl/mbf_compound.sv
--- a/rtl/mbf_compound.sv
+++ b/rtl/mbf_compound.sv
@@ -11,6 +11,7 @@
   input  logic        first_emission,
   input  logic        last_emission,
   output logic        drained,
+  output logic        drained_copy,
   output logic        push_valid,
   output logic [31:0] push_data,
   output logic        busy
@@ -375,6 +376,15 @@
     end
   end
 
+  // the same flag without an asynchronous set, for the coefficient memory path
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drained_copy <= 1'b1;
+    end else begin
+      drained_copy <= !apply & (&done) & !sum_present & !stage2_valid & !stage3_valid;
+    end
+  end
+
   assign busy = sum_present | stage2_valid | stage3_valid | stage4_valid | push_valid;
 
 endmodule
diff -ruN a/rtl/mbf_edge_check.sv b/rtl/mbf_edge_check.sv
--- a/rtl/mbf_edge_check.sv
+++ b/rtl/mbf_edge_check.sv
@@ -0,0 +1,33 @@
+// An assertion, which synthesis leaves out: the value must not change while
+// clk is low, so registers on clk that load from it at the rising edge never
+// see it change just before that edge. It checks from the first edge with
+// start high, when the domain has left its first reset, and compares unknown
+// bits as values, since a four-state simulation starts with them. test_mode
+// hands the reset pins to the flops and switches it off.
+module mbf_edge_check #(
+  parameter int WIDTH = 1
+) (
+  input logic             clk,
+  input logic             start,
+  input logic             test_mode,
+  input logic [WIDTH-1:0] value
+);
+
+  logic [WIDTH-1:0] at_fall;
+  logic             started = 1'b0;
+
+  always @(negedge clk) begin
+    at_fall <= value;
+  end
+
+  always @(posedge clk) begin
+    if (start === 1'b1) begin
+      started <= 1'b1;
+    end
+    if (started && !test_mode) begin
+      assert (value === at_fall)
+      else $error("the value changed while clk was low");
+    end
+  end
+
+endmodule
diff -ruN a/rtl/mbf_feeder.sv b/rtl/mbf_feeder.sv
--- a/rtl/mbf_feeder.sv
+++ b/rtl/mbf_feeder.sv
@@ -11,7 +11,8 @@
   output logic [3:0]  wr_valid,
   output logic [3:0]  wr_first,
   output logic [79:0] wr_data,
-  output logic        busy
+  output logic        busy,
+  output logic        holding
 );
 
   localparam int BEATS = 16384;
@@ -27,12 +28,14 @@
   logic [STAGES-1:0] valid_line;
   logic [STAGES-1:0] first_line;
 
-  // input registers at the west edge
+  // Input registers at the west edge. A beat is taken only while the feeder
+  // can use it, and the root gate stays open while one is held, because a beat
+  // left here when the gate closes would be counted or open a window later.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       input_valid <= 1'b0;
     end else begin
-      input_valid <= smp_valid;
+      input_valid <= smp_valid && (armed || emis_start || emis_pending || emis_open);
     end
   end
 
@@ -105,5 +108,6 @@
   end
 
   assign busy = |valid_line;
+  assign holding = input_valid;
 
 endmodule
diff -ruN a/rtl/mbf_regs.sv b/rtl/mbf_regs.sv
--- a/rtl/mbf_regs.sv
+++ b/rtl/mbf_regs.sv
@@ -3,6 +3,7 @@
   input  logic             reg_clk,
   input  logic             register_rst_n,
   input  logic             divider_rst_n,
+  input  logic             config_rst_n,
   input  logic             reg_edge,
   input  logic             core_ready,
   input  logic             reg_ready,
@@ -151,14 +152,59 @@
     end
   end
 
-  // the window request is held until acknowledged. it is cleared by the register
-  // reset as seen through clk registers, and no reset edge can reach it mid-cycle.
+  // The window request is held until acknowledged, and it is cleared by the
+  // register reset as seen through clk registers. Its direction, address and
+  // data are chosen by copies of the waiting flags that have no asynchronous
+  // reset, because a reset falling just before a reg_clk edge that still passes
+  // would clear the flags while those registers load, and mix two accesses.
+  // The request itself also needs the flag, so that a copy left set by a reset
+  // without a reg_clk edge raises nothing.
   logic coef_done;
   logic channel_free;
+  logic write_wait_next;
+  logic read_wait_next;
+  logic write_wait_copy;
+  logic read_wait_copy;
 
   assign coef_done = coef_req && coef_ack;
   assign channel_free = reg_ready && !coef_req;
 
+  always_comb begin
+    write_wait_next = write_wait;
+    if (write_complete && decode(write_addr) == WINDOW) begin
+      write_wait_next = 1'b1;
+    end
+    if (channel_free && write_wait) begin
+      write_wait_next = 1'b0;
+    end
+    read_wait_next = read_wait;
+    if (ar_take && decode(s_axi_araddr) == WINDOW) begin
+      read_wait_next = 1'b1;
+    end
+    if (channel_free && !write_wait && read_wait) begin
+      read_wait_next = 1'b0;
+    end
+  end
+
+  always_ff @(posedge reg_clk) begin
+    if (!register_rst_n) begin
+      write_wait_copy <= 1'b0;
+      read_wait_copy <= 1'b0;
+    end else begin
+      write_wait_copy <= write_wait_next;
+      read_wait_copy <= read_wait_next;
+    end
+  end
+
+  mbf_edge_check #(
+    .WIDTH (2)
+  ) u_window_check (
+    .clk       (clk),
+    .start     (reg_ready),
+    .test_mode (1'b0),
+    .value     ({write_wait_copy, read_wait_copy})
+  );
+
   always_ff @(posedge reg_clk) begin
     if (!reg_ready) begin
       coef_req <= 1'b0;
@@ -166,7 +212,7 @@
       if (coef_ack) begin
         coef_req <= 1'b0;
       end
-    end else if (write_wait || read_wait) begin
+    end else if ((write_wait && write_wait_copy) || (read_wait && read_wait_copy)) begin
       coef_req <= 1'b1;
     end
   end
@@ -174,13 +220,13 @@
   // a write and a read that arrive together go in that order
   always_ff @(posedge reg_clk) begin
     if (channel_free) begin
-      if (write_wait) begin
+      if (write_wait_copy) begin
         coef_write <= 1'b1;
         coef_addr <= aw_addr_held[12:3];
         coef_half <= aw_addr_held[2];
         coef_wdata <= w_data_held;
         coef_wstrb <= w_strb_held;
-      end else if (read_wait) begin
+      end else if (read_wait_copy) begin
         coef_write <= 1'b0;
         coef_addr <= ar_addr_held[12:3];
         coef_half <= ar_addr_held[2];
@@ -268,8 +314,9 @@
   assign beats_clear = write_fire && write_word == 6'd2;
   assign words_clear = write_fire && write_word == 6'd3;
 
-  always_ff @(posedge reg_clk or negedge register_rst_n) begin
-    if (!register_rst_n) begin
+  // setup copies these at a trigger, so a register reset clears them only at clk edges
+  always_ff @(posedge reg_clk or negedge config_rst_n) begin
+    if (!config_rst_n) begin
       armed <= 1'b0;
       last_index <= 3'd7;
       weights <= '0;
diff -ruN a/rtl/mbf_setup.sv b/rtl/mbf_setup.sv
--- a/rtl/mbf_setup.sv
+++ b/rtl/mbf_setup.sv
@@ -14,6 +14,7 @@
   input  logic [7:0][47:0] source_position,
   input  logic             window_busy,
   input  logic             drained,
+  input  logic             drained_copy,
   output logic             running,
   output logic             trig_ignored,
   output logic             clk_en,
@@ -91,9 +92,16 @@
   logic [3:0][15:0]  patch_y;
   logic [63:0]       weight_copy;
 
+  // the index only addresses the coefficient memory, whose inputs must see no
+  // reset edge between clock edges, so it has no reset
+  always_ff @(posedge gated_clk) begin
+    if (accept) begin
+      index <= trig_index;
+    end
+  end
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      index <= '0;
       first_emission <= 1'b0;
       last_emission <= 1'b0;
       source_x <= '0;
@@ -103,7 +111,6 @@
       patch_y <= '0;
       weight_copy <= '0;
     end else if (accept) begin
-      index <= trig_index;
       first_emission <= trig_index == 3'd0;
       last_emission <= accept_last;
       source_x <= source_position[trig_index][15:0];
@@ -225,6 +232,8 @@
 
   // setup sequence
   logic       setup_issue;
+  logic       issue_wait;
+  logic       issue_load;
   logic       read_stage1;
   logic       read_stage2;
   logic [6:0] word_stage1;
@@ -233,7 +242,32 @@
 
   // the first read waits for the memory path to leave reset, which follows the
   // core's release by a few cycles, so that an early trigger loses no word
-  assign setup_issue = (state == WAIT && drained && core_ready) || (state == LOAD && memory_addr[6:0] != 7'd127);
+  // The coefficient memory's input registers take the sequence from copies of
+  // WAIT and LOAD and of the drain flag, which have no asynchronous reset. A
+  // core reset then changes their inputs only at clock edges, so an access is
+  // never loaded half from setup and half from the register window. Up to the
+  // second edge after the fall a stale copy can still issue a read, and
+  // core_ready holds the enable low from the third.
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      issue_wait <= 1'b0;
+      issue_load <= 1'b0;
+    end else begin
+      issue_wait <= (state == IDLE && accept) || (state == WAIT && !(drained && core_ready));
+      issue_load <= (state == WAIT && drained && core_ready) || (state == LOAD && memory_addr[6:0] != 7'd127);
+    end
+  end
+
+  mbf_edge_check #(
+    .WIDTH (3)
+  ) u_issue_check (
+    .clk       (clk),
+    .start     (core_ready),
+    .test_mode (1'b0),
+    .value     ({issue_wait, issue_load, drained_copy})
+  );
+
+  assign setup_issue = (issue_wait && drained_copy && core_ready) || (issue_load && memory_addr[6:0] != 7'd127);
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -313,7 +347,7 @@
   always_ff @(posedge gated_clk) begin
     if (setup_issue) begin
       memory_write <= 1'b0;
-      if (state == WAIT) begin
+      if (issue_wait) begin
         memory_addr <= {index, 7'd0};
       end else begin
         memory_addr <= memory_addr + 10'd1;
@@ -401,7 +435,7 @@
     end
   end
 
-  // root clock gate enable
-  assign clk_en = accept || running || coef_req || axi_busy || coef_ack || memory_en || !core_ready || !reg_ready;
+  // root clock gate enable, held open until the copies have followed a reset
+  assign clk_en = accept || running || issue_wait || issue_load || coef_req || axi_busy || coef_ack || memory_en || !core_ready || !reg_ready;
 
 endmodule
diff -ruN a/rtl/mbf_sync_clear.sv b/rtl/mbf_sync_clear.sv
--- a/rtl/mbf_sync_clear.sv
+++ b/rtl/mbf_sync_clear.sv
@@ -0,0 +1,25 @@
+module mbf_sync_clear (
+  input  logic clk,
+  input  logic rst_n_in,
+  input  logic rst_n_pin,
+  input  logic test_mode,
+  output logic rst_n_out
+);
+
+  // The clear follows a synchronized reset at the next clk edge, so that its
+  // loads change only just after an edge. It has no reset of its own.
+  logic hold;
+
+  always_ff @(posedge clk) begin
+    hold <= rst_n_in;
+  end
+
+  // test mode hands the reset pin to the loads directly
+  mbf_test_mux u_bypass (
+    .functional (hold),
+    .test       (rst_n_pin),
+    .test_mode  (test_mode),
+    .selected   (rst_n_out)
+  );
+
+endmodule
diff -ruN a/rtl/mbf_top.sv b/rtl/mbf_top.sv
--- a/rtl/mbf_top.sv
+++ b/rtl/mbf_top.sv
@@ -43,6 +43,7 @@
   logic core_ready;
   logic divider_rst_n;
   logic register_rst_n;
+  logic config_rst_n;
   logic reg_ready;
 
   mbf_clock_reset u_clock_reset (
@@ -58,6 +59,7 @@
     .core_ready     (core_ready),
     .divider_rst_n  (divider_rst_n),
     .register_rst_n (register_rst_n),
+    .config_rst_n   (config_rst_n),
     .reg_ready      (reg_ready)
   );
 
@@ -113,6 +115,7 @@
   logic [47:0]      sum_data;
   logic [3:0]       sum_range;
   logic             drained;
+  logic             drained_copy;
   logic             push_valid;
   logic [31:0]      push_data;
   logic             compound_busy;
@@ -121,6 +124,15 @@
   logic             window_busy;
   logic             range_event;
 
+  mbf_edge_check #(
+    .WIDTH (1 + 3 + 64 + 128 + 384)
+  ) u_config_check (
+    .clk       (clk),
+    .start     (reg_ready),
+    .test_mode (test_mode),
+    .value     ({armed, last_index, weights, patch_position, source_position})
+  );
+
   assign window_busy = emis_pending || emis_open;
   assign range_event = |(sum_valid & sum_range);
 
@@ -130,6 +142,7 @@
     .reg_clk            (reg_clk),
     .register_rst_n     (register_rst_n),
     .divider_rst_n      (divider_rst_n),
+    .config_rst_n       (config_rst_n),
     .reg_edge           (reg_edge),
     .core_ready         (core_ready),
     .reg_ready          (reg_ready),
@@ -198,6 +211,7 @@
     .source_position (source_position),
     .window_busy     (window_busy),
     .drained         (drained),
+    .drained_copy    (drained_copy),
     .running         (setup_running),
     .trig_ignored    (trig_ignored),
     .clk_en          (setup_clk_en),
@@ -223,8 +237,9 @@
   // feeder
   logic feeder_clk;
   logic feeder_clk_en;
+  logic feeder_holding;
 
-  assign feeder_clk_en = armed || emis_start || window_busy || feeder_busy || beat_ignored || !core_ready;
+  assign feeder_clk_en = armed || emis_start || window_busy || feeder_busy || feeder_holding || beat_ignored || !core_ready;
 
   mbf_clock_gate u_feeder_gate (
     .clk         (clk),
@@ -246,7 +261,8 @@
     .wr_valid     (wr_valid),
     .wr_first     (wr_first),
     .wr_data      (wr_data),
-    .busy         (feeder_busy)
+    .busy         (feeder_busy),
+    .holding      (feeder_holding)
   );
 
   // patch tiles, clocked from setup until the last sum is written
@@ -367,6 +383,7 @@
     .first_emission (first_emission),
     .last_emission  (last_emission),
     .drained        (drained),
+    .drained_copy   (drained_copy),
     .push_valid     (push_valid),
     .push_data      (push_data),
     .busy           (compound_busy)
