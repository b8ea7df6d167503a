// ----------------------------------------------------------------------------
// timebase_settle_tb.sv    Release position settling after reference changes
// ----------------------------------------------------------------------------

// The timebase alone, with a sample every 3 cycles and code-loop estimates
// of the reference finger once per 8 symbols, each scattered by a normal
// error of +sigma thousandths of a sample (120 unless given). ref_finger
// alternates between fingers 0 and 1 every 48 periods, and the finger that
// becomes reference is given a new path offset, uniform in -0.5 to +0.5
// sample. For each change the last estimate count at which the release
// position lay more than 1/8 sample from the new reference path is kept.
// At least 99% of the +changes (100 unless given) must be settled by the
// 16th estimate. +tbseed seeds the estimate errors and the path offsets.
// +damaged_rule asks for settling by the 2nd estimate, which must fail.
module timebase_settle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  FINGERS                  = 4;
  localparam int  SAMPLE_CYCLES            = 3;
  localparam int  PERIOD_LOG2              = 3;
  localparam int  PERIOD                   = 1 << PERIOD_LOG2;
  localparam int  START_SYMBOL             = 1600;
  localparam int  CHANGE_PERIODS           = 48;
  localparam int  CHANGE_INTERVAL          = CHANGE_PERIODS * PERIOD;
  localparam int  CHANGE_SYMBOL            = 3;
  localparam real TOLERANCE                = 0.125;
  localparam int  SETTLE_ESTIMATES         = 16;
  localparam int  DAMAGED_SETTLE_ESTIMATES = 2;
  localparam int  SETTLED_PERCENT          = 99;
  localparam real SYMBOL_TIME              = 3840.0;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     sample_valid = 1'b0;
  logic [FINGERS-1:0]       timing_valid = '0;
  logic [FINGERS*12-1:0]    timing_error = '0;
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
    .timing_restart       ('0),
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
  int  changes;
  int  error_sigma;
  int  seed;
  int  normal_seed;
  int  offset_seed;
  int  symbols;
  int  changes_made;
  int  reference_estimates;
  int  estimates;

  // Discriminator in 2^-10 sample, which the timebase scales by 5/4
  function automatic logic [11:0] discriminator(input real offset);
    real noisy;
    int  value;

    noisy = offset + real'($dist_normal(normal_seed, 0, error_sigma)) / 1000.0;
    value = int'($floor(-noisy * 1024.0 * 4.0 / 5.0 + 0.5));
    if (value > 1023) value = 1023;
    if (value < -1023) value = -1023;
    return 12'(value);
  endfunction

  function automatic real wrapped(input real value);
    real result;

    result = value;
    while (result >= 2048.0) result = result - 4096.0;
    while (result < -2048.0) result = result + 4096.0;
    return result;
  endfunction

  function automatic real uniform_offset();
    return real'($dist_uniform(offset_seed, 0, 1000)) / 1000.0 - 0.5;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    damaged_rule = $test$plusargs("damaged_rule");
    if (!$value$plusargs("changes=%d", changes)) begin
      changes = 100;
    end
    if (!$value$plusargs("sigma=%d", error_sigma)) begin
      error_sigma = 120;
    end
    if (!$value$plusargs("tbseed=%d", seed)) begin
      seed = 7;
    end
    normal_seed = seed;
    offset_seed = seed + 1;

    path_offset[0]      = uniform_offset();
    path_offset[1]      = uniform_offset();
    path_offset[2]      = 0.0;
    path_offset[3]      = 0.0;
    symbols             = 0;
    changes_made        = 0;
    reference_estimates = 1000;
    estimates           = 0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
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

  // Reference change in the middle of a period, one estimate per period
  always @(posedge clk) begin
    if (rst_n && symbol_strobe) begin
      symbols = symbols + 1;
      if (symbols >= START_SYMBOL && (symbols - START_SYMBOL) % CHANGE_INTERVAL == CHANGE_SYMBOL) begin
        if (changes_made == changes) begin
          summarize();
          $finish;
        end
        path_offset[1 - ref_finger] = uniform_offset();
        ref_finger <= 4'(1 - ref_finger);
        changes_made        = changes_made + 1;
        reference_estimates = 0;
      end
      if (symbols % PERIOD == 0 && symbols > 8) begin
        fork
          begin
            repeat (40) @(negedge clk);
            timing_error[ref_finger*12 +: 12] = discriminator(path_offset[ref_finger]);
            timing_valid[ref_finger] = 1'b1;
            @(negedge clk);
            timing_valid = '0;
            estimates = estimates + 1;
            reference_estimates = reference_estimates + 1;
          end
        join_none
      end
    end
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================

  // Position error at every chip 0, by estimates of the new reference so far
  real worst_error [CHANGE_PERIODS+1];
  int  beyond [CHANGE_PERIODS+1];
  int  positions [CHANGE_PERIODS+1];
  int  last_beyond [$];
  int  change_last_beyond;
  bit  capture_seen;
  real position_error;
  real magnitude;

  initial begin
    for (int p = 0; p <= CHANGE_PERIODS; p++) begin
      worst_error[p] = 0.0;
      beyond[p]      = 0;
      positions[p]   = 0;
    end
    capture_seen       = 1'b0;
    change_last_beyond = -1;
  end

  always @(posedge clk) begin
    if (rst_n && capture_seen && changes_made > 0 && reference_estimates <= CHANGE_PERIODS) begin
      position_error = wrapped(real'(dut.release_captured) / 16777216.0
                               - real'(dut.symbol_whole) - path_offset[ref_finger]);
      magnitude = position_error < 0.0 ? -position_error : position_error;
      positions[reference_estimates]++;
      if (magnitude > worst_error[reference_estimates]) begin
        worst_error[reference_estimates] = magnitude;
      end
      if (magnitude > TOLERANCE) begin
        beyond[reference_estimates]++;
        change_last_beyond = reference_estimates;
      end
    end

    // Close the change on the symbol before the next one
    if (symbol_strobe && symbols >= START_SYMBOL
        && (symbols - START_SYMBOL) % CHANGE_INTERVAL == CHANGE_SYMBOL - 1 && changes_made > 0) begin
      last_beyond.push_back(change_last_beyond);
      change_last_beyond = -1;
    end
    capture_seen = dut.symbol_capture;
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic summarize();
    int  histogram [CHANGE_PERIODS+2];
    int  settle_estimates;
    int  settled;
    int  late_positions;
    int  late_beyond;
    int  errors;

    settle_estimates = damaged_rule ? DAMAGED_SETTLE_ESTIMATES : SETTLE_ESTIMATES;
    settled          = 0;
    late_positions   = 0;
    late_beyond      = 0;
    errors           = 0;

    // Positions by estimate count
    $display("%0d changes, %0d estimates, sigma %0d/1000 sample, seed %0d",
             changes_made, estimates, error_sigma, seed);
    $display("estimates  positions  over_1/8  worst");
    for (int p = 0; p <= CHANGE_PERIODS; p++) begin
      if (positions[p] > 0) begin
        $display("%9d  %9d  %8d  %0.3f", p, positions[p], beyond[p], worst_error[p]);
      end
    end
    for (int p = SETTLE_ESTIMATES; p <= CHANGE_PERIODS; p++) begin
      late_positions = late_positions + positions[p];
      late_beyond    = late_beyond + beyond[p];
    end
    $display("from estimate %0d on, %0d of %0d positions over 1/8 sample (%0.3f%%)",
             SETTLE_ESTIMATES, late_beyond, late_positions, 100.0 * late_beyond / late_positions);

    // Changes by their last estimate count over 1/8 sample, -1 for none
    for (int p = 0; p <= CHANGE_PERIODS + 1; p++) begin
      histogram[p] = 0;
    end
    foreach (last_beyond[i]) begin
      histogram[last_beyond[i] + 1]++;
      if (last_beyond[i] < settle_estimates) settled++;
    end
    $display("last estimate count with a position over 1/8 sample, per change:");
    for (int p = 0; p <= CHANGE_PERIODS + 1; p++) begin
      if (histogram[p] > 0) begin
        $display("  %0d: %0d changes", p - 1, histogram[p]);
      end
    end

    // Verdict
    $display("seed %0d: %0d of %0d changes settled by estimate %0d",
             seed, settled, last_beyond.size(), settle_estimates);
    if (last_beyond.size() < changes) begin
      errors = errors + 1;
      $error("%0d of %0d changes judged", last_beyond.size(), changes);
    end
    if (settled * 100 < SETTLED_PERCENT * last_beyond.size()) begin
      errors = errors + 1;
      $error("seed %0d: %0d of %0d changes settled by estimate %0d, fewer than %0d%%",
             seed, settled, last_beyond.size(), settle_estimates, SETTLED_PERCENT);
    end
    if (errors == 0) begin
      $display("PASS timebase_settle_tb");
    end else begin
      $display("FAIL timebase_settle_tb");
      $fatal(1, "%0d errors", errors);
    end
  endtask

  // A symbol is 64 chips of 2 samples. The run ends with a failure at twice
  // its nominal length, so a stopped symbol strobe cannot hold it forever.
  initial begin
    wait (rst_n);
    #(2.0 * SYMBOL_TIME * (START_SYMBOL + (changes + 1) * CHANGE_INTERVAL));
    $display("FAIL timebase_settle_tb");
    $fatal(1, "%0d of %0d changes made in %0d symbols", changes_made, changes, symbols);
  end

endmodule
