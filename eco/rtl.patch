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
@@ -31,6 +31,7 @@
   localparam int DEPTH          = 8;
   localparam int ENTRY_WIDTH    = 11;
   localparam int DIVIDE_STEPS   = 13;
+  localparam int REDUCE_STEPS   = 12;
   localparam int FIRST_STEP     = DIVIDE_STEPS + 1;
   localparam int LAST_STEP      = DIVIDE_STEPS + 4;
   localparam int RELEASE_DELAY  = 152;
@@ -42,10 +43,10 @@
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
@@ -70,29 +71,112 @@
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
+  // Steps 1 to 12 reduce twice the block distance m = |d / 32| modulo
+  // FRAME_BYTES one bit at a time, and step 13 adds twice that remainder to
+  // the channel's position or subtracts it. The sum lies within two frame
+  // lengths of the result, so step 13 forms it against three offsets of the
+  // position side by side and keeps the one in range. The offsets are
+  // loaded in steps 1 and 2, because a multiplexer and a second carry chain
+  // behind the add missed the cycle at ss by 3.3 ns in the routed ECO.
   logic        block_clock;
   logic [31:0] bits;
   logic [1:0]  channel;
-  logic [12:0] byte_index;
+  logic [10:0] block_count;
   logic [15:0] frame_length;
   logic [15:0] remainder;
   logic [16:0] partial;
+  logic [15:0] division_remainder;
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
+
+  logic [18:0] offset [3];
+  logic [18:0] twice_remainder;
+  logic [18:0] sum [3];
+  logic [15:0] position_sum;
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
+  // Offsets of the position
+  // Offset k is the position plus 2 - k frame lengths for a step back and
+  // minus k frame lengths otherwise, and step 1 parks the position in
+  // offset 2. A step back adds the inverted twice r, so the position
+  // carries the 1 of the two's complement.
+  always_ff @(posedge block_clock) begin
+    if (busy && step == 5'd1) begin
+      offset[2] <= {3'd0, (follow ? next_position[channel] : 16'd0) + 16'(backward)};
+    end
+    if (busy && step == 5'd2) begin
+      if (backward) begin
+        offset[0] <= offset[2] + {2'd0, frame_length, 1'b0};
+        offset[1] <= offset[2] + {3'd0, frame_length};
+      end else begin
+        offset[0] <= offset[2];
+        offset[1] <= offset[2] - {3'd0, frame_length};
+        offset[2] <= offset[2] - {2'd0, frame_length, 1'b0};
+      end
+    end
+  end
+
+  // Position of byte 0
+  // The sum in range is the last one that is not negative.
+  assign twice_remainder = {2'b00, remainder, 1'b0} ^ {19{backward}};
+
+  for (genvar k = 0; k < 3; k++) begin : g_sum
+    assign sum[k] = offset[k] + twice_remainder;
+  end
+
+  always_comb begin
+    if (!sum[2][18]) begin
+      position_sum = sum[2][15:0];
+    end else if (!sum[1][18]) begin
+      position_sum = sum[1][15:0];
+    end else begin
+      position_sum = sum[0][15:0];
+    end
+  end
 
-  assign position_next = remainder + 16'd1;
+  assign position_next    = remainder + 16'd1;
+  assign position_wrapped = position_next == frame_length ? 16'd0 : position_next;
 
   always_comb begin
-    if (dividing) begin
-      remainder_next = partial >= {1'b0, frame_length} ? 16'(partial - {1'b0, frame_length})
-                                                       : partial[15:0];
+    if (dividing && step <= 5'(REDUCE_STEPS)) begin
+      remainder_next = division_remainder;
+    end else if (dividing) begin
+      remainder_next = position_sum;
     end else begin
-      remainder_next = position_next == frame_length ? 16'd0 : position_next;
+      remainder_next = position_wrapped;
     end
   end
 
@@ -109,18 +193,44 @@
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
