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
@@ -42,10 +42,10 @@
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
@@ -70,8 +70,18 @@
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
+  // Steps 1 to 13 reduce the byte distance |d / 8| modulo FRAME_BYTES one
+  // bit at a time, and the last of them adds the result to the channel's
+  // position or subtracts it.
   logic        block_clock;
   logic [31:0] bits;
   logic [1:0]  channel;
@@ -79,18 +89,51 @@
   logic [15:0] frame_length;
   logic [15:0] remainder;
   logic [16:0] partial;
+  logic [15:0] division_remainder;
   logic [15:0] remainder_next;
   logic [15:0] position_next;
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
+  assign partial            = {remainder, byte_index[12]};
+  assign division_remainder = partial >= {1'b0, frame_length} ? 16'(partial - {1'b0, frame_length})
+                                                              : partial[15:0];
+
+  assign follow_base  = follow ? next_position[channel] : 16'd0;
+  assign forward_sum  = {1'b0, follow_base} + {1'b0, division_remainder};
+  assign backward_sum = {1'b0, follow_base} - {1'b0, division_remainder};
 
   assign position_next = remainder + 16'd1;
 
   always_comb begin
-    if (dividing) begin
-      remainder_next = partial >= {1'b0, frame_length} ? 16'(partial - {1'b0, frame_length})
-                                                       : partial[15:0];
+    if (dividing && step != 5'(DIVIDE_STEPS)) begin
+      remainder_next = division_remainder;
+    end else if (dividing && backward) begin
+      remainder_next = backward_sum[16] ? 16'(backward_sum + {1'b0, frame_length}) : backward_sum[15:0];
+    end else if (dividing) begin
+      remainder_next = forward_sum >= {1'b0, frame_length} ? 16'(forward_sum - {1'b0, frame_length})
+                                                           : forward_sum[15:0];
     end else begin
       remainder_next = position_next == frame_length ? 16'd0 : position_next;
     end
@@ -109,9 +152,13 @@
     if (block_valid) begin
       bits         <= block_bits;
       channel      <= block_channel;
-      byte_index   <= block_symbol[15:3];
-      frame_length <= frame_bytes;
+      byte_index   <= {block_magnitude, 2'b00};
+      follow       <= !anchor;
+      backward     <= block_distance[10];
       remainder    <= '0;
+      if (block_channel == 2'd0) begin
+        frame_length <= frame_bytes;
+      end
     end else begin
       remainder <= remainder_next;
       if (dividing) begin
@@ -121,6 +168,28 @@
       end
     end
   end
+
+  // Position and expected index of each channel
+  for (genvar c = 0; c < 4; c++) begin : g_position
+    always_ff @(posedge block_clock) begin
+      if (block_valid && block_channel == 2'(c)) begin
+        next_block[c] <= block_symbol[15:5] + 11'd1;
+      end
+      if (busy && step == 5'(LAST_STEP) && channel == 2'(c)) begin
+        next_position[c] <= remainder_next;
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
