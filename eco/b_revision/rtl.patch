diff --git a/rtl/framer.sv b/rtl/framer.sv
index 9d29796..131f005 100644
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -81,6 +81,8 @@ module framer
   logic [TOTAL_W-1:0]  data_left;
   logic [1:0]          quarter;
   logic                done_merged;
+  logic                done_truncated;
+  logic                frame_truncated;
 
   logic                word_valid;
   logic [15:0]         word_data;
@@ -250,6 +252,7 @@ module framer
     frame_has_data = 1'b0;
     header_flags = '0;
     header_flags[14] = info_merged[out_slot];
+    header_flags[15] = frame_truncated;
     for (int lane = 0; lane < N_LANES; lane++) begin
       if (header_lane == LANE_W'(lane)) begin
         header_length = seg_length[lane][out_slot];
@@ -305,6 +308,7 @@ module framer
       quarter <= '0;
       out_ptr <= '0;
       done_merged <= 1'b0;
+      done_truncated <= 1'b0;
     end else if (word_push) begin
       case (state)
         IDLE: begin
@@ -338,6 +342,7 @@ module framer
           state <= CRC_LOW;
           out_ptr <= out_ptr + 1'b1;
           done_merged <= info_merged[out_slot];
+          done_truncated <= frame_truncated;
         end
         default: begin
           state <= IDLE;
@@ -346,6 +351,14 @@ module framer
     end
   end
 
+  // Mark a frame that holds a truncated bunch in any lane
+  always_comb begin
+    frame_truncated = 1'b0;
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      frame_truncated = frame_truncated | seg_trunc[lane][out_slot];
+    end
+  end
+
   // Run the CRC over header and segment words
   assign crc_seed = (state == IDLE) ? CRC_INIT : crc;
 
@@ -383,6 +396,7 @@ module framer
     .regbus_in     (regbus_in),
     .frame_sent    (frame_sent),
     .frame_merged  (done_merged),
+    .frame_truncated (done_truncated),
     .regreturn_out (regreturn_out)
   );
 
diff --git a/rtl/framer_regs.sv b/rtl/framer_regs.sv
index 6877994..323f555 100644
--- a/rtl/framer_regs.sv
+++ b/rtl/framer_regs.sv
@@ -7,6 +7,7 @@ module framer_regs
   input  regbus_t    regbus_in,
   input  logic       frame_sent,
   input  logic       frame_merged,
+  input  logic       frame_truncated,
   output regreturn_t regreturn_out
 );
 
@@ -14,16 +15,19 @@ module framer_regs
   localparam logic [7:0] ADDR_FRAME_COUNT = 8'h21;
 
   logic        merged_sent;
+  logic        truncated_sent;
   logic [15:0] frame_count;
   logic        status_hit;
   logic        count_hit;
   logic        clear_merged;
+  logic        clear_truncated;
   logic [15:0] read_data;
 
   // Decode the access
   assign status_hit = regbus_in.addr == ADDR_FRAMER_STATUS;
   assign count_hit = regbus_in.addr == ADDR_FRAME_COUNT;
   assign clear_merged = regbus_in.valid && regbus_in.write && status_hit && regbus_in.wdata[0];
+  assign clear_truncated = regbus_in.valid && regbus_in.write && status_hit && regbus_in.wdata[15];
 
   // Count completed frames
   always_ff @(posedge clk or negedge rst_n) begin
@@ -45,11 +49,23 @@ module framer_regs
     end
   end
 
+  // Set by a frame with a truncated bunch and cleared by writing 1, with the set winning
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      truncated_sent <= 1'b0;
+    end else if (frame_sent && frame_truncated) begin
+      truncated_sent <= 1'b1;
+    end else if (clear_truncated) begin
+      truncated_sent <= 1'b0;
+    end
+  end
+
   // Merge the read data into the returning access
   always_comb begin
     read_data = regbus_in.rdata;
     if (status_hit) begin
       read_data[0] = read_data[0] | merged_sent;
+      read_data[15] = read_data[15] | truncated_sent;
     end
     if (count_hit) begin
       read_data = read_data | frame_count;
diff --git a/rtl/rice_coder.sv b/rtl/rice_coder.sv
index e991263..fbd5fe7 100644
--- a/rtl/rice_coder.sv
+++ b/rtl/rice_coder.sv
@@ -253,7 +253,7 @@ module rice_coder
       split_sum <= sum_now;
       split_clear <= in_valid & ~in_active;
       split_restart <= close_start;
-      mean_update <= proceed;
+      mean_update <= proceed && count_now >= 13'd3;
       truncated_set <= cut;
       split_items <= items;
       split_fields.slot <= in_slot;
