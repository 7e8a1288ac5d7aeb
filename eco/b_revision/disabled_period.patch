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
@@ -44,6 +45,11 @@
   logic [N_CH*SAMPLE_W-1:0] samples;
   logic [SLOT_W:0] step;
   logic        stepping;
+  logic        segment_close;
+  logic        empty_close;
+  logic        empty_ready;
+  logic [1:0]  segments_owed;
+  logic        empty_waiting;
 
   // Accept adc_valid at most once every SLOTS cycles
   assign accept = adc_valid && holdoff == 4'd0;
@@ -105,9 +111,7 @@
       active_history <= '0;
       tag_history <= '0;
       time_history <= '0;
-      empty_push <= 1'b0;
     end else begin
-      empty_push <= accept & tag_pending & ~current_active;
       if (accept) begin
         next_time <= new_time + 11'd1;
         current_active <= new_active;
@@ -120,6 +124,27 @@
     end
   end
 
+  // Push the empty descriptor of a disabled heartbeat period in order
+  // The segment of the enabled period before it is pushed only after its
+  // closing codewords have passed the coder, FIFO, packer and writer, which
+  // can take until after the next tag. The empty descriptor therefore waits
+  // until every segment owed by an earlier closing has been pushed.
+  assign segment_close = accept & tag_pending & current_active;
+  assign empty_close = accept & tag_pending & ~current_active;
+  assign empty_ready = empty_close | empty_waiting;
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      segments_owed <= '0;
+      empty_waiting <= 1'b0;
+      empty_push <= 1'b0;
+    end else begin
+      segments_owed <= segments_owed + 2'(segment_close) - 2'(segment_pushed);
+      empty_waiting <= empty_ready & segments_owed != 2'd0;
+      empty_push <= empty_ready & segments_owed == 2'd0;
+    end
+  end
+
   assign period_active = active_history[0];
   assign previous_active = active_history[1];
   assign coded_active = active_history[2];
@@ -155,4 +180,8 @@
   assign sample = samples[SAMPLE_W-1:0];
   assign busy = stepping;
 
+  // Check the count of owed segments
+  assert property (@(posedge free_clk) disable iff (!rst_n) !(segment_close & ~segment_pushed & segments_owed == 2'd3));
+  assert property (@(posedge free_clk) disable iff (!rst_n) !(segment_pushed & ~segment_close & segments_owed == 2'd0));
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
