// ----------------------------------------------------------------------------
// timebase_reference_tb.sv    Release fit across a change of reference
// ----------------------------------------------------------------------------

// The timebase alone, with a sample every 3 cycles and code-loop estimates
// of the reference finger once per 8 symbols. Finger 0 sees its path at
// +0.30 sample, finger 1 at -0.80. TIMING.ref_finger moves from 0 to 1, and
// later finger 1 restarts at a new delay that puts its path at +0.45. After
// each change the release position must lie within 1/8 sample of the new
// reference from SETTLE_SYMBOLS on, and the release tick must keep one
// offset, or two adjacent ones, from the reference instant.
// +damaged_rule keeps the old reference in the rule, which must fail.
// WITHOUT_TIMING_RESTART builds it against a timebase that has no restart
// input.
module timebase_reference_tb;

  localparam int FINGERS        = 4;
  localparam int SAMPLE_CYCLES  = 3;
  localparam int PERIOD_LOG2    = 3;
  localparam int CHANGE_SYMBOL  = 240;
  localparam int RESTART_SYMBOL = 400;
  localparam int LAST_SYMBOL    = 560;
  localparam int SETTLE_SYMBOLS = 24;
  localparam real TOLERANCE     = 0.125;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     sample_valid = 1'b0;
  logic [FINGERS-1:0]       timing_valid = '0;
  logic [FINGERS*12-1:0]    timing_error = '0;
  logic [FINGERS-1:0]       timing_restart = '0;
  logic [3:0]               ref_finger = 4'd0;
  logic [11:0]              sample_index;
  logic                     history_full;
  logic                     chip_strobe;
  logic [11:0]              chip_position_int;
  logic [10:0]              chip_index;
  logic [5:0]               chip_in_symbol;
  logic [23:0]              symbol_index;
  logic                     symbol_strobe;
  logic [2:0]               cycle_in_chip;
  logic                     strobe_overrun;
  logic                     release_tick;

  always #5 clk = ~clk;

  timebase #(.FINGERS(FINGERS)) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .sample_valid         (sample_valid),
    .sample_index         (sample_index),
    .history_full         (history_full),
    .move_early           ('0),
    .move_late            ('0),
    .timing_valid         (timing_valid),
    .timing_error         (timing_error),
    .timing_log2          ({FINGERS{4'(PERIOD_LOG2)}}),
`ifndef WITHOUT_TIMING_RESTART
    .timing_restart       (timing_restart),
`endif
    .ref_finger           (ref_finger),
    .timing_gain_shift    (4'd15),
    .pn_period            (12'd2048),
    .align_offset         (16'd0),
    .align_write          (1'b0),
    .chip_strobe          (chip_strobe),
    .chip_position_int    (chip_position_int),
    .chip_index           (chip_index),
    .chip_in_symbol       (chip_in_symbol),
    .symbol_index         (symbol_index),
    .symbol_strobe        (symbol_strobe),
    .cycle_in_chip        (cycle_in_chip),
    .strobe_overrun       (strobe_overrun),
    .strobe_overrun_clear (1'b0),
    .release_tick         (release_tick)
  );

  // ==========================================================================
  // Paths seen by the fingers
  // ==========================================================================

  real path_offset [FINGERS];
  bit  damaged_rule;
  int  symbols;
  int  estimates;
  int  errors;

  // Discriminator in 2^-10 sample, which the timebase scales by 5/4
  function automatic logic [11:0] discriminator(input real offset, input int number);
    int value;

    value = int'($floor(-offset * 1024.0 * 4.0 / 5.0 + 0.5)) + (number * 37) % 21 - 10;
    return 12'(value);
  endfunction

  function automatic real wrapped(input real value);
    real result;

    result = value;
    while (result >= 2048.0) result = result - 4096.0;
    while (result < -2048.0) result = result + 4096.0;
    return result;
  endfunction

  // Path of the reference finger in the rule
  function automatic real rule_offset();
    if (damaged_rule && symbols >= CHANGE_SYMBOL) begin
      return symbols >= RESTART_SYMBOL ? path_offset[1] - 1.25 : 0.30;
    end
    return path_offset[ref_finger];
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  longint cycle;

  initial begin
    damaged_rule   = $test$plusargs("damaged_rule");
    path_offset[0] = 0.30;
    path_offset[1] = -0.80;
    path_offset[2] = 0.0;
    path_offset[3] = 0.0;
    cycle          = 0;
    symbols        = 0;
    estimates      = 0;
    errors         = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
  end

  initial begin
    wait (rst_n);
    forever begin
      @(negedge clk);
      sample_valid = 1'b1;
      @(negedge clk);
      sample_valid = 1'b0;
      repeat (SAMPLE_CYCLES - 2) @(negedge clk);
    end
  end

  // One estimate per period, 40 cycles after the strobe of its last symbol
  always @(posedge clk) begin
    if (rst_n && symbol_strobe) begin
      symbols = symbols + 1;
      if (symbols == CHANGE_SYMBOL) begin
        ref_finger <= 4'd1;
      end
      if (symbols == RESTART_SYMBOL) begin
        path_offset[1] = 0.45;
        fork
          begin
            @(negedge clk);
            timing_restart[1] = 1'b1;
            @(negedge clk);
            timing_restart[1] = 1'b0;
          end
        join_none
      end
      if (symbols % (1 << PERIOD_LOG2) == 0 && symbols > 8) begin
        fork
          begin
            repeat (40) @(negedge clk);
            timing_error[ref_finger*12 +: 12] = discriminator(path_offset[ref_finger], estimates);
            timing_valid[ref_finger] = 1'b1;
            @(negedge clk);
            timing_valid = '0;
            estimates = estimates + 1;
          end
        join_none
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The release position taken at chip 0 against the reference path there,
  // and the tick against the reference instant. At a steady sample every
  // 3 cycles the instant of position x + 8 is 3 frac(x + 8) cycles after
  // the arrival of sample floor(x + 8).
  real    position_error;
  real    worst_error;
  real    instant;
  int     whole;
  longint tick_due;
  longint offset_seen [$];
  int     lowest_offset;
  int     highest_offset;
  int     ticks_checked;
  int     positions_checked;
  bit     pending;
  bit     capture_seen;

  initial begin
    pending           = 1'b0;
    capture_seen      = 1'b0;
    worst_error       = 0.0;
    ticks_checked     = 0;
    positions_checked = 0;
    lowest_offset     = 1000;
    highest_offset    = -1000;
  end

  function automatic bit settled();
    if (symbols >= RESTART_SYMBOL) return symbols >= RESTART_SYMBOL + SETTLE_SYMBOLS;
    if (symbols >= CHANGE_SYMBOL) return symbols >= CHANGE_SYMBOL + SETTLE_SYMBOLS;
    return symbols >= 64;
  endfunction

  always @(posedge clk) begin
    if (rst_n && capture_seen && dut.release_count != 0 && settled()) begin
      position_error = wrapped(real'(dut.release_captured) / 16777216.0
                               - real'(dut.symbol_whole) - rule_offset());
      positions_checked = positions_checked + 1;
      if (position_error > worst_error || -position_error > worst_error) begin
        worst_error = position_error < 0.0 ? -position_error : position_error;
      end
      if (position_error > TOLERANCE || position_error < -TOLERANCE) begin
        errors = errors + 1;
        if (errors <= 8) begin
          $error("symbol %0d: release position %0.3f sample from the reference path",
                 symbols, position_error);
        end
      end
      instant  = real'(dut.symbol_whole) + rule_offset() + 8.0;
      whole    = int'($floor(instant));
      tick_due = 0;
      pending  = 1'b1;
    end
    if (pending && sample_valid && sample_index == 12'(whole)) begin
      tick_due = cycle + longint'($ceil((instant - whole) * SAMPLE_CYCLES));
    end
    if (pending && release_tick) begin
      pending = 1'b0;
      if (tick_due != 0) begin
        ticks_checked = ticks_checked + 1;
        if (int'(cycle - tick_due) < lowest_offset) lowest_offset = int'(cycle - tick_due);
        if (int'(cycle - tick_due) > highest_offset) highest_offset = int'(cycle - tick_due);
      end
    end
    capture_seen = dut.symbol_capture;
  end

  // Ticks of each stretch are judged together
  int  stretch_low;
  int  stretch_high;
  int  stretch;

  initial begin
    stretch = 0;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if ((stretch == 0 && symbols == CHANGE_SYMBOL) || (stretch == 1 && symbols == RESTART_SYMBOL) ||
          (stretch == 2 && symbols == LAST_SYMBOL)) begin
        if (highest_offset - lowest_offset > 1 || lowest_offset < 3 || highest_offset > 4) begin
          errors = errors + 1;
          $error("stretch %0d: release tick %0d to %0d cycles after the reference instant",
                 stretch, lowest_offset, highest_offset);
        end else begin
          $display("stretch %0d: release tick %0d to %0d cycles after the reference instant",
                   stretch, lowest_offset, highest_offset);
        end
        lowest_offset  = 1000;
        highest_offset = -1000;
        stretch        = stretch + 1;
        if (stretch == 3) begin
          $display("%0d symbols, %0d estimates, %0d positions and %0d ticks checked, largest error %0.3f sample",
                   symbols, estimates, positions_checked, ticks_checked, worst_error);
          if (errors == 0 && ticks_checked > 0) begin
            $display("PASS timebase_reference_tb");
          end else begin
            $display("FAIL timebase_reference_tb");
            $fatal(1, "%0d errors", errors);
          end
          $finish;
        end
      end
    end
  end

endmodule
