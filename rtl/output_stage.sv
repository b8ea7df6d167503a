// ----------------------------------------------------------------------------
// output_stage.sv    Byte packing, paced release and output FIFO
// ----------------------------------------------------------------------------

module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_valid,
  input  logic [31:0] block_bits,
  input  logic [1:0]  block_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] block_symbol,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        release_word,
  input  logic        timed_release,
  input  logic [15:0] frame_bytes,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [7:0]  out_data,
  output logic [1:0]  out_channel,
  output logic        out_frame,

  output logic        overflow,
  input  logic        overflow_clear
);

  localparam int DEPTH          = 8;
  localparam int ENTRY_WIDTH    = 11;
  localparam int DIVIDE_STEPS   = 13;
  localparam int FIRST_STEP     = DIVIDE_STEPS + 1;
  localparam int LAST_STEP      = DIVIDE_STEPS + 4;
  localparam int RELEASE_DELAY  = 152;
  localparam int CHANNEL_CYCLES = 110;
  localparam int RELEASE_LAST   = RELEASE_DELAY + 3 * CHANNEL_CYCLES;
  localparam int SLOT_FIRST     = 52;
  localparam int SLOT_LAST      = SLOT_FIRST + 3 * CHANNEL_CYCLES;

  // ==========================================================================
  // Block sequence
  // ==========================================================================
  // Steps 1 to 13 reduce the byte index modulo FRAME_BYTES one bit at a
  // time. Step 14 pushes byte 0 and steps 15 to 17 move bytes 1 to 3 into
  // the channel's hold register. The fixed step count keeps the byte timing
  // independent of the register setting.
  logic       busy;
  logic [4:0] step;
  logic       dividing;
  logic       block_first;
  logic       holding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (block_valid) begin
      busy <= 1'b1;
      step <= 5'd1;
    end else if (busy) begin
      busy <= step != 5'(LAST_STEP);
      step <= step + 5'd1;
    end
  end

  assign dividing    = busy && step <= 5'(DIVIDE_STEPS);
  assign block_first = busy && step == 5'(FIRST_STEP);
  assign holding     = busy && step > 5'(FIRST_STEP);

  // ==========================================================================
  // Byte index modulo frame length
  // ==========================================================================
  logic        block_clock;
  logic [31:0] bits;
  logic [1:0]  channel;
  logic [12:0] byte_index;
  logic [15:0] frame_length;
  logic [15:0] remainder;
  logic [16:0] partial;
  logic [15:0] remainder_next;
  logic [15:0] position_next;
  logic        frame_start;

  assign partial = {remainder, byte_index[12]};

  assign position_next = remainder + 16'd1;

  always_comb begin
    if (dividing) begin
      remainder_next = partial >= {1'b0, frame_length} ? 16'(partial - {1'b0, frame_length})
                                                       : partial[15:0];
    end else begin
      remainder_next = position_next == frame_length ? 16'd0 : position_next;
    end
  end

  assign frame_start = frame_length != 16'd0 && remainder == 16'd0;

  clock_gate u_block_gate (
    .clk       (clk),
    .enable    (block_valid || busy),
    .scan_en   (scan_en),
    .gated_clk (block_clock)
  );

  always_ff @(posedge block_clock) begin
    if (block_valid) begin
      bits         <= block_bits;
      channel      <= block_channel;
      byte_index   <= block_symbol[15:3];
      frame_length <= frame_bytes;
      remainder    <= '0;
    end else begin
      remainder <= remainder_next;
      if (dividing) begin
        byte_index <= {byte_index[11:0], 1'b0};
      end else begin
        bits <= {bits[23:0], 8'd0};
      end
    end
  end

  // ==========================================================================
  // Release schedule
  // ==========================================================================
  // Every word whose index ends a byte (index mod 8 = 7) releases one held
  // byte per channel at the cycle where that channel's byte 0 would leave
  // after a block word. Byte b of a block therefore leaves with word T + 8b,
  // and all four bytes see the same delay. The tick is decoded a cycle early
  // and registered to keep the comparators off the push path.
  logic       releasing;
  logic [8:0] release_count;
  logic       release_tick;
  logic [1:0] release_channel;
  logic       tick_next;
  logic [1:0] tick_channel;
  logic       release_pop;

  always_comb begin
    tick_next    = 1'b0;
    tick_channel = '0;
    for (int c = 0; c < 4; c++) begin
      if (release_count == 9'(RELEASE_DELAY - 1 + c * CHANNEL_CYCLES)) begin
        tick_next    = releasing;
        tick_channel = 2'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      releasing       <= 1'b0;
      release_count   <= '0;
      release_tick    <= 1'b0;
      release_channel <= '0;
    end else begin
      if (release_word) begin
        releasing     <= 1'b1;
        release_count <= 9'd1;
      end else if (releasing) begin
        releasing     <= release_count != 9'(RELEASE_LAST - 1);
        release_count <= release_count + 9'd1;
      end
      release_tick    <= tick_next;
      release_channel <= tick_channel;
    end
  end

  // ==========================================================================
  // Hold registers
  // ==========================================================================
  // Each channel keeps bytes 1 to 3 of its last block with their frame bits,
  // oldest in the top nine bits. Loads and releases both shift up by one
  // byte, so a release shifts in a value that is never used. A byte 0 push
  // takes the FIFO port first, and a release that meets it waits for the
  // next tick.
  logic [26:0] held [4];
  logic [1:0]  held_count [4];

  assign release_pop = release_tick && !block_first && held_count[release_channel] != 2'd0;

  for (genvar c = 0; c < 4; c++) begin : g_hold
    logic shift_in;
    logic shift_out;
    logic hold_clock;

    assign shift_in  = holding && channel == 2'(c);
    assign shift_out = release_pop && release_channel == 2'(c);

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (shift_in || shift_out),
      .scan_en   (scan_en),
      .gated_clk (hold_clock)
    );

    logic [26:0] bytes;
    logic [1:0]  count;

    always_ff @(posedge hold_clock) begin
      bytes <= {bytes[17:0], frame_start, bits[31:24]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (block_first && channel == 2'(c)) begin
        count <= 2'd3;
      end else if (shift_out) begin
        count <= count - 2'd1;
      end
    end

    assign held[c]       = bytes;
    assign held_count[c] = count;
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================
  // Entry 0 drives the port, and entries move down by one on every transfer.
  // Every term is prepared for both values of out_ready, which then only
  // selects, because its input budget leaves little time in the cycle.
  logic [DEPTH-1:0]       valid;
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic                   pop;
  logic                   accept;
  logic [DEPTH-1:0]       above;
  logic [DEPTH-1:0]       fill_pop;
  logic [DEPTH-1:0]       fill_hold;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       valid_next;

  logic                   push;

  assign push       = block_first || release_pop;
  assign push_entry = block_first ? {channel, frame_start, bits[31:24]}
                                  : {release_channel, held[release_channel][26:18]};
  assign pop        = out_valid && out_ready;
  assign accept     = push && (!valid[DEPTH-1] || pop);
  assign above      = {1'b0, valid[DEPTH-1:1]};

  // Slot that a pushed byte lands in, with and without a transfer
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      fill_pop[i]  = push && valid[i] && !above[i];
      fill_hold[i] = push && !valid[DEPTH-1] && !valid[i] && (i == 0 || valid[i-1]);
    end
  end

  assign load       = pop ? fill_pop | above : fill_hold;
  assign valid_next = pop ? fill_pop | above : fill_hold | valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Entry 0 drives out_frame, so the frame bit of every entry is reset to
  // keep that control output known after reset. Channel and data are not.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] content_next;
    logic [1:0]             channel_held;
    logic                   frame_held;
    logic [7:0]             data_held;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    if (i == DEPTH-1) begin : g_top
      assign content_next = push_entry;
    end else begin : g_lower
      assign content_next = fill_pop[i] || fill_hold[i] ? push_entry : entry[i+1];
    end

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        frame_held <= 1'b0;
      end else begin
        frame_held <= content_next[8];
      end
    end

    always_ff @(posedge entry_clock) begin
      channel_held <= content_next[10:9];
      data_held    <= content_next[7:0];
    end

    assign entry[i] = {channel_held, frame_held, data_held};
  end

  assign {out_channel, out_frame, out_data} = entry[0];

  // ==========================================================================
  // Timed release
  // ==========================================================================
  // A byte enters the FIFO on the decoder's schedule and may leave only
  // from the next slot after it. Each release tick starts four slots, 110
  // cycles apart from SLOT_FIRST. A push falls about 30 cycles or more from
  // the slots on either side, which covers the jitter of the strobes against
  // the tick, so every byte of a channel takes the same slot. Channels 2
  // and 3 take the slots of the following tick.
  logic       slot_running;
  logic [8:0] slot_count;
  logic       slot;
  logic [3:0] waiting;
  logic [3:0] credit;
  logic       grant;

  always_comb begin
    slot = 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (slot_count == 9'(SLOT_FIRST + c * CHANNEL_CYCLES)) begin
        slot = slot_running;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_running <= 1'b0;
      slot_count   <= '0;
    end else if (timed_release) begin
      slot_running <= 1'b1;
      slot_count   <= 9'd1;
    end else if (slot_running) begin
      slot_running <= slot_count != 9'(SLOT_LAST);
      slot_count   <= slot_count + 9'd1;
    end
  end

  assign grant = slot && waiting != 4'd0;

  // Every byte must be released before the next one enters, 110 cycles
  // later. A byte still waiting has missed its slot, and its channel's delay
  // has stepped.
  slot_taken : assert property (
    @(posedge clk) disable iff (!rst_n)
    accept |-> waiting == 4'd0
  );

  // Credit after a transfer and without one, selected by out_ready
  logic [3:0] credit_pop;
  logic [3:0] credit_hold;

  assign credit_hold = credit + 4'(grant);
  assign credit_pop  = credit_hold - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting   <= '0;
      credit    <= '0;
      out_valid <= 1'b0;
    end else begin
      waiting   <= waiting + 4'(accept) - 4'(grant);
      credit    <= pop ? credit_pop : credit_hold;
      out_valid <= pop ? credit_pop != 4'd0 : credit_hold != 4'd0;
    end
  end

  // ==========================================================================
  // Overflow status
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else if (push && !accept) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
