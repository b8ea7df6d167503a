// ----------------------------------------------------------------------------
// pn_period_tb.sv    PN period rounding in the timebase
// ----------------------------------------------------------------------------

module pn_period_tb;

  localparam int FINGERS    = 2;
  localparam int VALUES [8] = '{0, 1, 63, 64, 130, 2000, 2047, 2048};

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   sample_valid = 1'b0;
  logic [11:0]            pn_period = 12'd2048;
  logic [11:0]            sample_index;
  logic                   history_full;
  logic                   chip_strobe;
  logic [11:0]            chip_position_int;
  logic [10:0]            chip_index;
  logic [5:0]             chip_in_symbol;
  logic [23:0]            symbol_index;
  logic                   symbol_strobe;
  logic [2:0]             cycle_in_chip;
  logic                   strobe_overrun;
  logic                   release_tick;

  always #5 clk = ~clk;

  timebase #(
    .FINGERS (FINGERS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .sample_valid         (sample_valid),
    .sample_index         (sample_index),
    .history_full         (history_full),
    .move_early           ('0),
    .move_late            ('0),
    .timing_valid         ('0),
    .timing_error         ('0),
    .timing_log2          ('0),
`ifndef WITHOUT_TIMING_RESTART
    .timing_restart       ('0),
`endif
    .ref_finger           (4'd0),
    .timing_gain_shift    (4'd15),
    .pn_period            (pn_period),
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
  // Samples
  // ==========================================================================

  // 32.768 MHz samples against a 104 MHz core, 3.174 cycles apart
  int sample_phase = 0;

  always @(negedge clk) begin
    sample_phase = sample_phase + 1000;
    if (sample_phase >= 3174) begin
      sample_phase = sample_phase - 3174;
      sample_valid = 1'b1;
    end else begin
      sample_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Reference rule
  // ==========================================================================

  bit damaged_rule;
  int errors;
  int value_errors;

  function automatic int period_used(input int written);
    if (damaged_rule) begin
      return written;
    end
    if (written / 64 == 0) begin
      return 2048;
    end
    return written / 64 * 64;
  endfunction

  function automatic int index_after(input int index, input int period);
    if (index + 1 >= period || index == 2047) begin
      return 0;
    end
    return index + 1;
  endfunction

  function automatic void report(input string text);
    errors++;
    value_errors++;
    if (value_errors <= 3) begin
      $error("PN_PERIOD %0d: %s", pn_period, text);
    end
  endfunction

  // ==========================================================================
  // Chips
  // ==========================================================================

  task automatic run_period(input int written);
    int period;
    int chips;
    int expected;
    int largest;
    int wraps;
    int symbols;
    int cycles;

    period       = period_used(written);
    chips        = 2 * period + 64;
    expected     = 0;
    largest      = 0;
    wraps        = 0;
    symbols      = 0;
    cycles       = 0;
    value_errors = 0;

    // Written while the timebase is in reset
    @(negedge clk);
    rst_n     = 1'b0;
    repeat (2) @(negedge clk);
    pn_period = 12'(written);
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;

    for (int chip = 0; chip < chips; ) begin
      @(negedge clk);
      cycles++;
      if (cycles > 10 * chips + 100) begin
        report($sformatf("%0d of %0d chips strobed", chip, chips));
        break;
      end
      if (symbol_strobe && !chip_strobe) begin
        report("symbol strobe without a chip strobe");
      end
      if (!chip_strobe) begin
        continue;
      end

      if (int'(chip_index) != expected) begin
        report($sformatf("chip %0d has index %0d, expected %0d", chip, chip_index, expected));
      end
      if (symbol_strobe != (chip_index[5:0] == 6'd0)) begin
        report($sformatf("symbol strobe %0b at index %0d", symbol_strobe, chip_index));
      end
      if (chip_index == 11'd0) begin
        wraps++;
      end
      if (symbol_strobe) begin
        symbols++;
      end
      if (int'(chip_index) > largest) begin
        largest = int'(chip_index);
      end

      expected = index_after(int'(chip_index), period);
      chip++;
    end

    // Period starts at chips 0, P and 2P
    if (wraps != 3) begin
      report($sformatf("%0d period starts, expected 3", wraps));
    end
    if (symbols != chips / 64) begin
      report($sformatf("%0d symbol strobes, expected %0d", symbols, chips / 64));
    end
    if (largest != period - 1) begin
      report($sformatf("largest index %0d, expected %0d", largest, period - 1));
    end
    if (strobe_overrun) begin
      report("strobe overrun");
    end

    $display("PN_PERIOD %4d: period %4d, %4d chips, %0d period starts, %3d symbols, largest index %4d, %0d errors",
             written, period, chips, wraps, symbols, largest, value_errors);
  endtask

  // A write while the index runs takes effect at the next chip 0, so the
  // index runs on to 2047 under the old period and chip 0 stays on a symbol
  // boundary.
  task automatic run_change(input int written, input int write_chip);
    int period;
    int expected;
    int chips;
    int cycles;

    period       = 2048;
    expected     = 0;
    chips        = 2048 + 3 * period_used(written);
    cycles       = 0;
    value_errors = 0;

    @(negedge clk);
    rst_n     = 1'b0;
    pn_period = 12'd2048;
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;

    for (int chip = 0; chip < chips; ) begin
      @(negedge clk);
      cycles++;
      if (cycles > 10 * chips + 100) begin
        report($sformatf("%0d of %0d chips strobed", chip, chips));
        break;
      end
      if (!chip_strobe) begin
        continue;
      end
      if (chip == write_chip) begin
        pn_period = 12'(written);
      end

      if (int'(chip_index) != expected) begin
        report($sformatf("chip %0d after a write at chip %0d has index %0d, expected %0d",
                         chip, write_chip, chip_index, expected));
      end
      if (symbol_strobe != (chip_index[5:0] == 6'd0)) begin
        report($sformatf("symbol strobe %0b at index %0d after a write at chip %0d", symbol_strobe, chip_index, write_chip));
      end

      expected = index_after(int'(chip_index), period);
      if (expected == 0 && chip >= write_chip) begin
        period = period_used(written);
      end
      chip++;
    end

    $display("PN_PERIOD %4d written at chip %0d: %0d chips, %0d errors", written, write_chip, chips, value_errors);
  endtask

  initial begin
    // +damaged_rule keeps the written value in the reference, which must fail
    damaged_rule = $test$plusargs("damaged_rule");
    repeat (3) @(negedge clk);

    foreach (VALUES[n]) begin
      run_period(VALUES[n]);
    end
    run_change(64, 101);

    $display("%0d values and one change checked, %0d errors", $size(VALUES), errors);
    if (errors == 0) begin
      $display("PN PERIOD PASS");
    end else begin
      $display("PN PERIOD FAIL");
    end
    $finish;
  end

endmodule
