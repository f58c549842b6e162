--- rtl/rcor_result.sv
+++ rtl/rcor_result.sv
@@ -73,7 +73,9 @@
   assign saturation_sum = {1'b0, saturation_count_q} + {14'd0, saturation_events};
   assign frame_sum = {1'b0, frame_count_q} + {15'd0, framing_events};
 
-  // Count the events, a clear in the same cycle taking precedence
+  // Count the events, a clear restarting each count from the events of its own cycle
+  // Framing events reach this unit one cycle after their beat, so those of the clear's
+  // cycle arrive on the next edge and the ones seen with the clear are older.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       saturation_count_q <= '0;
@@ -82,11 +84,11 @@
       framing_flag_q <= 1'b0;
       saturated_flag_q <= 1'b0;
     end else if (clear) begin
-      saturation_count_q <= '0;
+      saturation_count_q <= {13'd0, saturation_events};
       frame_count_q <= '0;
-      pair_count_q <= '0;
+      pair_count_q <= {15'd0, load};
       framing_flag_q <= 1'b0;
-      saturated_flag_q <= 1'b0;
+      saturated_flag_q <= saturation_events != 3'd0;
     end else begin
       saturation_count_q <= saturation_sum[15:0] | {16{saturation_sum[16]}};
       frame_count_q <= frame_sum[15:0] | {16{frame_sum[16]}};
--- rtl/rcor_sequencer.sv
+++ rtl/rcor_sequencer.sv
@@ -633,23 +633,20 @@
 
   // Events for the counters, and the pair's own saturation flag
   logic [1:0] framing_events_q;
-  logic       clear_q;
 
-  // Register the framing events to keep the stream inputs off the counter adders. A
-  // clear in the cycle of the events still wins, because the registered clear drops them.
+  // Register the framing events to keep the stream inputs off the counter adders. Those of
+  // a clear's cycle reach the counter on the edge after the clear, so they are counted.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       framing_events_q <= '0;
-      clear_q <= 1'b0;
     end else begin
       framing_events_q <= framing_event ? {1'b0, load_framing[0]} + {1'b0, load_framing[1]} : 2'd0;
-      clear_q <= clear_command;
     end
   end
 
   assign counter_clear = clear_command;
   assign saturation_events = saturation_events_q;
-  assign framing_events = clear_q ? 2'd0 : framing_events_q;
+  assign framing_events = framing_events_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
