diff -ruN a/rtl/adc_capture.sv b/rtl/adc_capture.sv
--- a/rtl/adc_capture.sv
+++ b/rtl/adc_capture.sv
@@ -13,6 +13,7 @@
   input  logic                     adc_valid,
   input  logic                     beat_tag,
   input  logic                     beat_active,
+  input  logic                     segment_pushed,
   output logic                     slot_valid,
   output logic                     slot_end,
   output logic [SLOT_W-1:0]        slot,
@@ -44,6 +45,14 @@
   logic [N_CH*SAMPLE_W-1:0] samples;
   logic [SLOT_W:0] step;
   logic        stepping;
+  logic        segment_close;
+  logic        empty_close;
+  logic        enqueue;
+  logic        dequeue;
+  logic [1:0]  closings;
+  logic [1:0]  tail;
+  logic [2:0]  closing_empty;
+  logic [2:0]  shifted_empty;
 
   // Accept adc_valid at most once every SLOTS cycles
   assign accept = adc_valid && holdoff == 4'd0;
@@ -105,9 +114,7 @@
       active_history <= '0;
       tag_history <= '0;
       time_history <= '0;
-      empty_push <= 1'b0;
     end else begin
-      empty_push <= accept & tag_pending & ~current_active;
       if (accept) begin
         next_time <= new_time + 11'd1;
         current_active <= new_active;
@@ -120,6 +127,35 @@
     end
   end
 
+  // Push the descriptors of closed heartbeat periods in order
+  // The segment of an enabled period is pushed only after its closing
+  // codewords have passed the coder, FIFO, packer and writer, which can take
+  // until after the next tag, or the next two when the ADC pauses. Every
+  // closing therefore joins a queue in heartbeat order. A segment leaves it
+  // when the writer pushes the segment, and an empty descriptor is pushed as
+  // soon as it reaches the head. Three closings at most are outstanding,
+  // since a fourth tag comes 768 cycles after the second.
+  assign segment_close = accept & tag_pending & current_active;
+  assign empty_close = accept & tag_pending & ~current_active;
+  assign enqueue = segment_close | (empty_close & closings != 2'd0);
+  assign dequeue = closings != 2'd0 & (closing_empty[0] | segment_pushed);
+  assign tail = closings - 2'(dequeue);
+  assign shifted_empty = dequeue ? {1'b0, closing_empty[2:1]} : closing_empty;
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      closings <= '0;
+      closing_empty <= '0;
+      empty_push <= 1'b0;
+    end else begin
+      closings <= closings + 2'(enqueue) - 2'(dequeue);
+      empty_push <= (empty_close & closings == 2'd0) | (dequeue & closing_empty[0]);
+      for (int i = 0; i < 3; i++) begin
+        closing_empty[i] <= enqueue && tail == 2'(i) ? empty_close : shifted_empty[i];
+      end
+    end
+  end
+
   assign period_active = active_history[0];
   assign previous_active = active_history[1];
   assign coded_active = active_history[2];
@@ -155,4 +191,12 @@
   assign sample = samples[SAMPLE_W-1:0];
   assign busy = stepping;
 
+  // Check the queue of closings
+  assert property (@(posedge free_clk) disable iff (!rst_n) !(enqueue & ~dequeue & closings == 2'd3))
+    else $error("a fourth heartbeat period closed while three wait");
+  assert property (@(posedge free_clk) disable iff (!rst_n) !(segment_pushed & closings == 2'd0))
+    else $error("a segment pushed that no closing owes");
+  assert property (@(posedge free_clk) disable iff (!rst_n) !(segment_pushed & closings != 2'd0 & closing_empty[0]))
+    else $error("a segment pushed while an empty descriptor of an earlier period waits");
+
 endmodule
diff -ruN a/rtl/bunch_finder.sv b/rtl/bunch_finder.sv
--- a/rtl/bunch_finder.sv
+++ b/rtl/bunch_finder.sv
@@ -102,8 +102,10 @@
   end
 
   // Compare and update the channel's delay line
-  // A period that follows a disabled one starts with a clear flag history,
-  // because flags left from before the gated clock stopped are stale.
+  // A period that follows a disabled one starts the flag history again,
+  // because flags left from before the gated clock stopped are stale. The
+  // sample coded in that period still takes its window from the flags as
+  // they stand, since it belongs to the enabled period before the gap.
   assign above = subtract_info.active && subtract_value > subtract_threshold;
   assign history = subtract_info.fresh ? 5'd0 : flags[subtract_info.slot];
 
@@ -141,7 +143,7 @@
       out_slot <= subtract_info.slot;
       out_sample <= older[subtract_info.slot];
       out_previous <= oldest[subtract_info.slot];
-      out_in_bunch <= above | (|history);
+      out_in_bunch <= above | (|flags[subtract_info.slot]);
       out_active <= subtract_info.coded_active;
       out_next_tag <= subtract_info.next_tag;
       out_time <= subtract_info.time_stamp;
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -157,6 +157,7 @@
     .adc_valid       (adc_valid),
     .beat_tag        (beat_in.tag),
     .beat_active     (beat_in.active[LANE]),
+    .segment_pushed  (writer_push),
     .slot_valid      (slot_valid),
     .slot_end        (slot_end),
     .slot            (slot),
