diff -ruN a/rtl/rice_coder.sv b/rtl/rice_coder.sv
--- a/rtl/rice_coder.sv
+++ b/rtl/rice_coder.sv
@@ -230,8 +230,8 @@
   end
 
   // Register the classified sample
-  // The B revision gates the D input of mean_update with a compare on
-  // count_now, so keep both in this stage with shallow logic between them.
+  // The C revision takes the update enable straight from proceed again,
+  // as in the base revision.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       split_valid <= 1'b0;
@@ -253,7 +253,7 @@
       split_sum <= sum_now;
       split_clear <= in_valid & ~in_active;
       split_restart <= close_start;
-      mean_update <= proceed && count_now >= 13'd3;
+      mean_update <= proceed;
       truncated_set <= cut;
       split_items <= items;
       split_fields.slot <= in_slot;
diff -ruN a/rtl/west_end.sv b/rtl/west_end.sv
--- a/rtl/west_end.sv
+++ b/rtl/west_end.sv
@@ -23,7 +23,9 @@
   localparam logic [7:0] ADDR_CTRL = 8'h01;
   localparam logic [7:0] ADDR_STATUS = 8'h02;
   localparam logic [7:0] ADDR_HB_COUNT = 8'h03;
-  localparam logic [15:0] ID_VALUE = {4'd1, 4'(N_LANES), 8'(N_CHANNELS)};
+  // Format 3 marks the C revision's coding, so that its chips can be told
+  // from the derivative's, which read format 1.
+  localparam logic [15:0] ID_VALUE = {4'd3, 4'(N_LANES), 8'(N_CHANNELS)};
   localparam int GAP_W = $clog2(HB_MIN_CYCLES);
   localparam int ADC_GAP_W = $clog2(SLOTS);
   localparam int PENDING_W = $clog2(MAX_PENDING + 1);
