// ----------------------------------------------------------------------------
// timebase_release_tb.sv    Release tick against the release instant
// ----------------------------------------------------------------------------

// The timebase alone, with sample n arriving in the cycle after the third
// core edge that follows its capture at t0 + n T cycles, for several T, and
// a reference finger whose estimates hold the release position at a fixed
// offset from chip 0. Positions just below and just above a whole sample
// and near a half sample are run in turn. The instant of every symbol's
// release moves across the core cycle from symbol to symbol. From symbol
// 160 on, each tick must come in the cycle that the instant gives, unless
// the instant lies within GUARD of a core edge, where the next cycle is
// also allowed. +damaged_rule leaves the fraction out of the instant, which
// must fail.
module timebase_release_tb;

  localparam int  FINGERS       = 2;
  localparam int  FIRST_CHECKED = 160;
  localparam int  LAST_SYMBOL   = 400;
  localparam real GUARD         = 1.0 / 128.0;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  sample_valid = 1'b0;
  logic [FINGERS-1:0]    timing_valid = '0;
  logic [FINGERS*12-1:0] timing_error = '0;
  logic [11:0]           sample_index;
  logic                  history_full;
  logic                  chip_strobe;
  logic [11:0]           chip_position_int;
  logic [10:0]           chip_index;
  logic [5:0]            chip_in_symbol;
  logic [23:0]           symbol_index;
  logic                  symbol_strobe;
  logic [2:0]            cycle_in_chip;
  logic                  strobe_overrun;
  logic                  release_tick;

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
    .timing_log2          ({FINGERS{4'd3}}),
`ifndef WITHOUT_TIMING_RESTART
    .timing_restart       ('0),
`endif
    .ref_finger           (4'd0),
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
  // Sample timing
  // ==========================================================================

  real    sample_cycles;
  real    first_capture;
  longint cycle;
  longint samples;
  longint next_arrival;
  bit     running;

  function automatic real capture_time(input longint sample);
    return first_capture + sample * sample_cycles;
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    sample_valid = 1'b0;
    if (running && cycle == next_arrival) begin
      sample_valid = 1'b1;
      samples      = samples + 1;
      next_arrival = longint'($ceil(capture_time(samples))) + 2;
    end
  end

  // ==========================================================================
  // Estimates
  // ==========================================================================

  logic [11:0] discriminator;
  real         path_offset;
  int          symbols;

  always @(posedge clk) begin
    if (running && symbol_strobe) begin
      symbols = symbols + 1;
      if (symbols % 8 == 0 && symbols > 8) begin
        fork
          begin
            repeat (40) @(negedge clk);
            timing_error[11:0] = discriminator;
            timing_valid[0]    = 1'b1;
            @(negedge clk);
            timing_valid = '0;
          end
        join_none
      end
    end
  end

  // ==========================================================================
  // Release instants
  // ==========================================================================

  bit     damaged_rule;
  bit     capture_seen;
  bit     pending;
  real    position;
  real    instant;
  real    edge_distance;
  longint tick_due;
  int     ticks;
  int     near_edge;
  int     misses;
  int     errors;
  int     offset_count [int];

  // Release position 8 samples on, as a whole sample count since reset
  function automatic real release_sample(input int whole);
    longint distance;

    distance = (samples - longint'(whole) - 8) % 4096;
    if (distance < 0) distance = distance + 4096;
    if (distance >= 2048) distance = distance - 4096;
    return real'(samples - distance) + path_offset;
  endfunction

  always @(posedge clk) begin
    if (running && capture_seen && symbols >= FIRST_CHECKED && symbols < LAST_SYMBOL) begin
      position = release_sample(int'(dut.symbol_whole));
      if (damaged_rule) position = $floor(position);
      instant       = capture_time(longint'($floor(position))) + (position - $floor(position)) * sample_cycles
                    + 3.0;
      edge_distance = $ceil(instant) - instant;
      if (1.0 - edge_distance < edge_distance) edge_distance = 1.0 - edge_distance;
      tick_due = longint'($ceil(instant)) + 3;
      pending  = 1'b1;
    end
    if (pending && release_tick) begin
      pending = 1'b0;
      ticks   = ticks + 1;
      if (edge_distance >= GUARD) begin
        if (offset_count.exists(int'(cycle - tick_due))) begin
          offset_count[int'(cycle - tick_due)]++;
        end else begin
          offset_count[int'(cycle - tick_due)] = 1;
        end
      end
      if (edge_distance < GUARD) near_edge = near_edge + 1;
      if (cycle != tick_due && !(edge_distance < GUARD && (cycle == tick_due + 1 || cycle == tick_due - 1))) begin
        misses = misses + 1;
        if (misses <= 8) begin
          $error("T %0.6f, offset %0.4f: symbol %0d tick %0d cycles from the instant, %0.3f cycle from an edge",
                 sample_cycles, path_offset, symbols, cycle - tick_due, edge_distance);
        end
      end
    end
    capture_seen = running && dut.symbol_capture;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_case(input real period, input real offset);
    int value;

    running = 1'b0;
    rst_n   = 1'b0;
    repeat (3) @(negedge clk);
    value         = int'($floor(-offset * 4096.0 / 5.0 + 0.5));
    discriminator = 12'(value);
    path_offset   = -5.0 * value / 4096.0;
    sample_cycles = period;
    first_capture = cycle + 10.3;
    samples       = 0;
    next_arrival  = longint'($ceil(capture_time(0))) + 2;
    symbols       = 0;
    pending       = 1'b0;
    rst_n         = 1'b1;
    running       = 1'b1;
    wait (symbols == LAST_SYMBOL);
    running = 1'b0;
  endtask

  real periods [4];
  real offsets [3];

  initial begin
    damaged_rule = $test$plusargs("damaged_rule");
    cycle        = 0;
    running      = 1'b0;
    capture_seen = 1'b0;
    ticks        = 0;
    near_edge    = 0;
    misses       = 0;
    errors       = 0;
    periods      = '{30.517 / 9.615, 30.517 / 9.615 / (1.0 + 20.0e-6), 30.517 / 9.615 / (1.0 - 20.0e-6),
                     104.0 / 32.768 / (1.0 + 50.0e-6)};
    offsets      = '{-0.0025, 0.0122, 0.499};
    foreach (periods[p]) begin
      foreach (offsets[o]) begin
        run_case(periods[p], offsets[o]);
      end
    end
    $display("%0d ticks checked, %0d within %0.3f cycle of an edge, %0d missed", ticks, near_edge, GUARD,
             misses);
    foreach (offset_count[offset]) begin
      $display("  %0d ticks away from the edge at %0d cycles from the instant", offset_count[offset], offset);
    end
    if (misses == 0 && ticks > 0) begin
      $display("PASS timebase_release_tb");
    end else begin
      $display("FAIL timebase_release_tb");
      $fatal(1, "%0d ticks missed", misses);
    end
    $finish;
  end

endmodule
