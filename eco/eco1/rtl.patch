--- a/rtl/mbf_regs.sv
+++ b/rtl/mbf_regs.sv
@@ -62,18 +62,19 @@
     if (address[15:13] == 3'b100) begin
       return WINDOW;
     end
-    if (address[15:8] == 8'd0 && address[7:2] inside {6'd0, 6'd1, 6'd2, 6'd4, 6'd5, [6'd8 : 6'd11], [6'd16 : 6'd35]}) begin
+    if (address[15:8] == 8'd0 && address[7:2] inside {6'd0, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, [6'd8 : 6'd11], [6'd16 : 6'd35]}) begin
       return REGISTER;
     end
     return UNMAPPED;
   endfunction
 
   // events from clk are held until the next reg_clk edge, because a one-cycle
-  // pulse can fall between two edges. beats can come every cycle and are counted two at most.
+  // pulse can fall between two edges. beats and drops can come every cycle and are counted two at most.
   logic       overflow_hold;
   logic       trig_ignored_hold;
   logic       range_hold;
   logic [1:0] beat_hold;
+  logic [1:0] drop_hold;
 
   always_ff @(posedge clk or negedge divider_rst_n) begin
     if (!divider_rst_n) begin
@@ -81,11 +82,13 @@
       trig_ignored_hold <= 1'b0;
       range_hold <= 1'b0;
       beat_hold <= '0;
+      drop_hold <= '0;
     end else begin
       overflow_hold <= overflow_event || (overflow_hold && !reg_edge);
       trig_ignored_hold <= trig_ignored_event || (trig_ignored_hold && !reg_edge);
       range_hold <= range_event || (range_hold && !reg_edge);
       beat_hold <= (reg_edge ? 2'd0 : beat_hold) + {1'b0, beat_ignored_event};
+      drop_hold <= (reg_edge ? 2'd0 : drop_hold) + {1'b0, overflow_event};
     end
   end
 
@@ -259,9 +262,11 @@
   // control and configuration
   logic [2:0] status_clear;
   logic       beats_clear;
+  logic       words_clear;
 
   assign status_clear = (write_fire && write_word == 6'd1 && write_strb[0]) ? write_data[2:0] : 3'd0;
   assign beats_clear = write_fire && write_word == 6'd2;
+  assign words_clear = write_fire && write_word == 6'd3;
 
   always_ff @(posedge reg_clk or negedge register_rst_n) begin
     if (!register_rst_n) begin
@@ -299,8 +304,11 @@
   logic        status_range;
   logic [15:0] beats_ignored;
   logic [16:0] beats_sum;
+  logic [15:0] words_dropped;
+  logic [16:0] words_sum;
 
   assign beats_sum = {1'b0, beats_ignored} + {15'd0, beat_hold};
+  assign words_sum = {1'b0, words_dropped} + {15'd0, drop_hold};
 
   always_ff @(posedge reg_clk or negedge register_rst_n) begin
     if (!register_rst_n) begin
@@ -308,6 +316,7 @@
       status_trig_ignored <= 1'b0;
       status_range <= 1'b0;
       beats_ignored <= '0;
+      words_dropped <= '0;
     end else begin
       status_overflow <= (status_overflow && !status_clear[0]) || overflow_hold;
       status_trig_ignored <= (status_trig_ignored && !status_clear[1]) || trig_ignored_hold;
@@ -319,6 +328,13 @@
       end else begin
         beats_ignored <= beats_sum[15:0];
       end
+      if (words_clear) begin
+        words_dropped <= {14'd0, drop_hold};
+      end else if (words_sum[16]) begin
+        words_dropped <= 16'hFFFF;
+      end else begin
+        words_dropped <= words_sum[15:0];
+      end
     end
   end
 
@@ -336,6 +352,7 @@
         6'd0: read_value = {25'd0, last_index, 3'd0, armed};
         6'd1: read_value = {20'd0, !core_ready, setup_running, window_busy, armed, 5'd0, status_range, status_trig_ignored, status_overflow};
         6'd2: read_value = {16'd0, beats_ignored};
+        6'd3: read_value = {16'd0, words_dropped};
         6'd4: read_value = weights[31:0];
         6'd5: read_value = weights[63:32];
         default: begin
