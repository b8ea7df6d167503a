// ----------------------------------------------------------------------------
// frame_position_tb.sv    Frame position of the output stage
// ----------------------------------------------------------------------------

// The output stage alone, fed with blocks whose index jumps forward and back,
// wraps and crosses FRAME_BYTES changes, including values 1, 3 and 65535.
// The start position of every block is read inside the stage when byte 0
// is pushed and compared with the rule of the specification's frame
// position section. +damaged_rule reads d without its sign, which must fail.
// WITHOUT_CLOCKED_RESET builds it against an output stage that has no
// reset input without the scan bypass.
module frame_position_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        block_valid = 1'b0;
  logic [1:0]  block_channel = '0;
  logic [15:0] block_symbol = '0;
  logic [15:0] frame_bytes = 16'd188;
  logic        timed_release = 1'b0;
  logic        out_valid;
  logic [7:0]  out_data;
  logic [1:0]  out_channel;
  logic        out_frame;
  logic        overflow;

  always #5 clk = ~clk;

  output_stage dut (
    .clk            (clk),
    .rst_n          (rst_n),
`ifndef WITHOUT_CLOCKED_RESET
    .clocked_rst_n  (rst_n),
`endif
    .scan_en        (1'b0),
    .block_valid    (block_valid),
    .block_bits     (32'h47000000),
    .block_channel  (block_channel),
    .block_symbol   (block_symbol),
    .release_word   (1'b0),
    .timed_release  (timed_release),
    .frame_bytes    (frame_bytes),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_frame      (out_frame),
    .overflow       (overflow),
    .overflow_clear (1'b0)
  );

  // ==========================================================================
  // Reference rule
  // ==========================================================================
  int position [4];
  int expected_index [4];
  bit anchored [4];
  int length_in_use;
  bit damaged_rule;
  int checks;
  int errors;

  function automatic int modulo(input int value, input int length);
    int result;
    result = value % length;
    return result < 0 ? result + length : result;
  endfunction

  function automatic int start_position(input int channel, input int symbol, input int length);
    int distance;
    bit changed;

    changed = channel == 0 && (anchored[0] || anchored[1] || anchored[2] || anchored[3]) &&
              length != length_in_use;
    if (channel == 0) begin
      length_in_use = length;
    end
    if (changed) begin
      anchored = '{default: 1'b0};
    end
    if (anchored[channel]) begin
      distance = symbol - expected_index[channel];
    end else begin
      distance = symbol;
      position[channel] = 0;
    end
    distance = damaged_rule ? distance & 'hFFFF : int'($signed(16'(distance)));
    anchored[channel]       = 1'b1;
    expected_index[channel] = (symbol + 32) & 'hFFFF;
    position[channel]       = modulo(position[channel] + distance / 8, length_in_use);
    start_position          = position[channel];
    position[channel]       = modulo(position[channel] + 4, length_in_use);
  endfunction

  // ==========================================================================
  // Blocks
  // ==========================================================================
  task automatic send_block(input int channel, input int symbol, input int length);
    int expected;

    expected      = start_position(channel, symbol, length);
    frame_bytes   = 16'(length);
    @(negedge clk);
    block_valid   = 1'b1;
    block_channel = 2'(channel);
    block_symbol  = 16'(symbol);
    @(negedge clk);
    block_valid   = 1'b0;
    wait (dut.block_first);
    #1;
    checks++;
    if (int'(dut.remainder) != expected) begin
      errors++;
      $error("channel %0d index 0x%04h FRAME_BYTES %0d: position %0d, expected %0d",
             channel, symbol, length, dut.remainder, expected);
    end

    // A release slot for byte 0 before the next block
    @(negedge clk);
    timed_release = 1'b1;
    @(negedge clk);
    timed_release = 1'b0;
    repeat (110) @(negedge clk);
  endtask

  initial begin
    int symbol;
    int length;

    damaged_rule = $test$plusargs("damaged_rule");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // The first block after reset at a negative index, then soft words of
    // four channels with jumps, wraps and length changes
    symbol = 'hFFC0;
    length = 188;
    for (int word = 0; word < 300; word++) begin
      for (int channel = 0; channel < 4; channel++) begin
        send_block(channel, symbol, length);
      end
      symbol = (symbol + 32) & 'hFFFF;
      case (word)
        40:  symbol = (symbol + 1024) & 'hFFE0;
        60:  symbol = (symbol - 32000) & 'hFFE0;
        80:  length = 204;
        100: symbol = (symbol + 32736) & 'hFFE0;
        120: length = 3;
        140: length = 65535;
        160: symbol = (symbol - 32768 + 64) & 'hFFE0;
        170: symbol = (symbol - 32768) & 'hFFE0;
        180: length = 1;
        190: symbol = (symbol - 32768) & 'hFFE0;
        200: length = 188;
        220: symbol = 'hFFE0 - 32 * 5;
        250: symbol = (symbol + 32 * 1500) & 'hFFE0;
        default: ;
      endcase
    end

    $display("%0d blocks checked, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("FRAME POSITION PASS");
    end else begin
      $display("FRAME POSITION FAIL");
    end
    $finish;
  end

endmodule
