--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -510,8 +510,8 @@
   // Viterbi decoder and output
   // ==========================================================================
 
-  // The decoder keeps only bits 15:0 of the index. Its byte and frame
-  // counts agree with the whole index while FRAME_BYTES divides 8,192.
+  // The decoder keeps only bits 15:0 of the index. The output follows the
+  // frame position across their wrap by the distance between blocks.
   viterbi u_viterbi (
     .clk            (clk_core),
     .rst_n          (unit_rst_n[RESET_VITERBI]),
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -31,6 +31,8 @@
   localparam int DEPTH          = 8;
   localparam int ENTRY_WIDTH    = 11;
   localparam int DIVIDE_STEPS   = 13;
+  localparam int DISTANCE_STEPS = 11;
+  localparam int SCALE_STEP     = 12;
   localparam int FIRST_STEP     = DIVIDE_STEPS + 1;
   localparam int LAST_STEP      = DIVIDE_STEPS + 4;
   localparam int RELEASE_DELAY  = 152;
@@ -42,10 +44,10 @@
   // ==========================================================================
   // Block sequence
   // ==========================================================================
-  // Steps 1 to 13 reduce the byte index modulo FRAME_BYTES one bit at a
-  // time. Step 14 pushes byte 0 and steps 15 to 17 move bytes 1 to 3 into
-  // the channel's hold register. The fixed step count keeps the byte timing
-  // independent of the register setting.
+  // Steps 1 to 13 find the frame position of byte 0 (below). Step 14 pushes
+  // byte 0 and steps 15 to 17 move bytes 1 to 3 into the channel's hold
+  // register. The fixed step count keeps the byte timing independent of the
+  // register setting.
   logic       busy;
   logic [4:0] step;
   logic       dividing;
@@ -70,29 +72,103 @@
   assign holding     = busy && step > 5'(FIRST_STEP);
 
   // ==========================================================================
-  // Byte index modulo frame length
+  // Frame position
   // ==========================================================================
+  // Each channel keeps the frame position of the byte after its last block
+  // and the index at which its next block should start. A block that starts
+  // d symbols away from that moves the position by d / 8 bytes, with d read
+  // as a signed 16-bit number, so the frame phase follows the index however
+  // often its low bits wrap. The first block of a channel after a reset or
+  // after a new FRAME_BYTES value anchors as if both were 0.
+  //
+  // Steps 1 to 11 reduce the block distance |d / 32| modulo FRAME_BYTES one
+  // bit at a time, step 12 multiplies the remainder by the four bytes of a
+  // block, and step 13 adds it to the channel's position or subtracts it.
+  // Step 12 compares four times the remainder with one, two and three
+  // frame lengths side by side, the last taken from a register loaded in
+  // step 1, because two reductions in a row missed the cycle at ss by
+  // 0.6 ns in the routed ECO.
   logic        block_clock;
   logic [31:0] bits;
   logic [1:0]  channel;
-  logic [12:0] byte_index;
+  logic [10:0] block_count;
   logic [15:0] frame_length;
   logic [15:0] remainder;
   logic [16:0] partial;
+  logic [15:0] division_remainder;
+  logic [17:0] three_frames;
+  logic [17:0] four_remainder;
+  logic [18:0] less_one;
+  logic [18:0] less_two;
+  logic [18:0] less_three;
+  logic [15:0] remainder_scaled;
   logic [15:0] remainder_next;
   logic [15:0] position_next;
+  logic [15:0] position_wrapped;
   logic        frame_start;
 
-  assign partial = {remainder, byte_index[12]};
+  logic [15:0] next_position [4];
+  logic [10:0] next_block [4];
+  logic [3:0]  anchored;
+  logic        frame_changed;
+  logic        anchor;
+  logic [10:0] block_distance;
+  logic [10:0] block_magnitude;
+  logic        follow;
+  logic        backward;
+  logic [15:0] follow_base;
+  logic [16:0] forward_sum;
+  logic [16:0] backward_sum;
+
+  // FRAME_BYTES is taken at channel 0's block and serves all four blocks of
+  // the soft word, so that every channel anchors at the same index. The
+  // length is not reset, so a change counts only once a channel has
+  // anchored.
+  assign frame_changed   = block_channel == 2'd0 && anchored != 4'd0 && frame_bytes != frame_length;
+  assign anchor          = !anchored[block_channel] || frame_changed;
+  assign block_distance  = block_symbol[15:5] - (anchor ? 11'd0 : next_block[block_channel]);
+  assign block_magnitude = block_distance[10] ? 11'(-block_distance) : block_distance;
+
+  assign partial            = {remainder, block_count[10]};
+  assign division_remainder = partial >= {1'b0, frame_length} ? 16'(partial - {1'b0, frame_length})
+                                                              : partial[15:0];
+
+  assign four_remainder = {remainder, 2'b00};
+  assign less_one       = {1'b0, four_remainder} - {3'b000, frame_length};
+  assign less_two       = {1'b0, four_remainder} - {2'b00, frame_length, 1'b0};
+  assign less_three     = {1'b0, four_remainder} - {1'b0, three_frames};
 
-  assign position_next = remainder + 16'd1;
+  always_comb begin
+    if (!less_three[18]) begin
+      remainder_scaled = less_three[15:0];
+    end else if (!less_two[18]) begin
+      remainder_scaled = less_two[15:0];
+    end else if (!less_one[18]) begin
+      remainder_scaled = less_one[15:0];
+    end else begin
+      remainder_scaled = four_remainder[15:0];
+    end
+  end
+
+  assign follow_base  = follow ? next_position[channel] : 16'd0;
+  assign forward_sum  = {1'b0, follow_base} + {1'b0, remainder};
+  assign backward_sum = {1'b0, follow_base} - {1'b0, remainder};
+
+  assign position_next    = remainder + 16'd1;
+  assign position_wrapped = position_next == frame_length ? 16'd0 : position_next;
 
   always_comb begin
-    if (dividing) begin
-      remainder_next = partial >= {1'b0, frame_length} ? 16'(partial - {1'b0, frame_length})
-                                                       : partial[15:0];
+    if (dividing && step <= 5'(DISTANCE_STEPS)) begin
+      remainder_next = division_remainder;
+    end else if (dividing && step == 5'(SCALE_STEP)) begin
+      remainder_next = remainder_scaled;
+    end else if (dividing && backward) begin
+      remainder_next = backward_sum[16] ? 16'(backward_sum + {1'b0, frame_length}) : backward_sum[15:0];
+    end else if (dividing) begin
+      remainder_next = forward_sum >= {1'b0, frame_length} ? 16'(forward_sum - {1'b0, frame_length})
+                                                           : forward_sum[15:0];
     end else begin
-      remainder_next = position_next == frame_length ? 16'd0 : position_next;
+      remainder_next = position_wrapped;
     end
   end
 
@@ -109,18 +185,50 @@
     if (block_valid) begin
       bits         <= block_bits;
       channel      <= block_channel;
-      byte_index   <= block_symbol[15:3];
-      frame_length <= frame_bytes;
+      block_count  <= block_magnitude;
+      follow       <= !anchor;
+      backward     <= block_distance[10];
       remainder    <= '0;
+      if (block_channel == 2'd0) begin
+        frame_length <= frame_bytes;
+      end
     end else begin
       remainder <= remainder_next;
       if (dividing) begin
-        byte_index <= {byte_index[11:0], 1'b0};
+        block_count <= {block_count[9:0], 1'b0};
       end else begin
         bits <= {bits[23:0], 8'd0};
       end
     end
   end
+
+  always_ff @(posedge block_clock) begin
+    if (busy && step == 5'd1) begin
+      three_frames <= {2'b00, frame_length} + {1'b0, frame_length, 1'b0};
+    end
+  end
+
+  // Position and expected index of each channel
+  for (genvar c = 0; c < 4; c++) begin : g_position
+    always_ff @(posedge block_clock) begin
+      if (block_valid && block_channel == 2'(c)) begin
+        next_block[c] <= block_symbol[15:5] + 11'd1;
+      end
+      if (busy && step == 5'(LAST_STEP) && channel == 2'(c)) begin
+        next_position[c] <= position_wrapped;
+      end
+    end
+  end
+
+  always_ff @(posedge block_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      anchored <= '0;
+    end else if (block_valid) begin
+      for (int c = 0; c < 4; c++) begin
+        anchored[c] <= block_channel == 2'(c) || (anchored[c] && !frame_changed);
+      end
+    end
+  end
 
   // ==========================================================================
   // Release schedule
