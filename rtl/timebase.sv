// ----------------------------------------------------------------------------
// timebase.sv    Sample counter, chip timing and strobe schedule
// ----------------------------------------------------------------------------

module timebase #(
  parameter int FINGERS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sample_valid,
  output logic [11:0]        sample_index,
  output logic               history_full,

  input  logic [FINGERS-1:0]    move_early,
  input  logic [FINGERS-1:0]    move_late,
  input  logic [FINGERS-1:0]    timing_valid,
  input  logic [FINGERS*12-1:0] timing_error,
  input  logic [FINGERS*4-1:0]  timing_log2,
  input  logic [3:0]         ref_finger,
  input  logic [3:0]         timing_gain_shift,

  input  logic [11:0]        pn_period,
  input  logic [15:0]        align_offset,
  input  logic               align_write,

  output logic               chip_strobe,
  output logic [11:0]        chip_position_int,
  output logic [10:0]        chip_index,
  output logic [5:0]         chip_in_symbol,
  output logic [23:0]        symbol_index,
  output logic               symbol_strobe,
  output logic [2:0]         cycle_in_chip,

  output logic               strobe_overrun,
  input  logic               strobe_overrun_clear,

  output logic               release_tick
);

  localparam int          STEP_BITS    = 18;
  localparam int          OFFSET_BITS  = 14;
  localparam logic [17:0] STEP_NOMINAL = 18'h2_0000;
  localparam int          OFFSET_LIMIT = 4096;
  localparam logic [2:0]  LAST_CYCLE   = 3'd5;
  localparam logic [11:0] RELEASE_LEAD = 12'd8;

  // ==========================================================================
  // Sample counter
  // ==========================================================================

  // Gates of reset flops stay open during reset. A simulator applies an
  // asynchronous reset only on an edge, and a reset held from time zero
  // would otherwise never reach them.
  logic in_reset;
  logic sample_clk;

  assign in_reset = !rst_n;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_valid || in_reset),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else begin
      sample_index <= sample_index + 1'b1;
    end
  end

  // Every line of the buffer written since reset
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_full <= 1'b0;
    end else if (&sample_index) begin
      history_full <= 1'b1;
    end
  end

  // ==========================================================================
  // Reference finger steering
  // ==========================================================================

  logic [15:0] early_by_finger;
  logic [15:0] late_by_finger;
  logic        reference_early;
  logic        reference_late;

  assign early_by_finger = 16'(move_early);
  assign late_by_finger  = 16'(move_late);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_early <= 1'b0;
      reference_late  <= 1'b0;
    end else begin
      reference_early <= early_by_finger[ref_finger];
      reference_late  <= late_by_finger[ref_finger];
    end
  end

  // Rate offset, saturated to 1/16 sample per chip
  logic signed [OFFSET_BITS-1:0] step_offset;
  logic signed [OFFSET_BITS+3:0] nudge;
  logic signed [OFFSET_BITS+3:0] offset_sum;
  logic signed [OFFSET_BITS-1:0] offset_next;
  logic                          steer;
  logic                          steer_clk;

  assign steer = reference_early ^ reference_late;

  // Shifter kept out of the saturating add
  always_ff @(posedge clk) begin
    nudge <= (OFFSET_BITS+4)'(18'h1_0000 >> timing_gain_shift);
  end

  always_comb begin
    if (reference_late) begin
      offset_sum = (OFFSET_BITS+4)'(step_offset) + nudge;
    end else begin
      offset_sum = (OFFSET_BITS+4)'(step_offset) - nudge;
    end
    if (offset_sum > (OFFSET_BITS+4)'(OFFSET_LIMIT)) begin
      offset_next = OFFSET_BITS'(OFFSET_LIMIT);
    end else if (offset_sum < -(OFFSET_BITS+4)'(OFFSET_LIMIT)) begin
      offset_next = -OFFSET_BITS'(OFFSET_LIMIT);
    end else begin
      offset_next = OFFSET_BITS'(offset_sum);
    end
  end

  clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (steer || in_reset),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge steer_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_offset <= '0;
    end else begin
      step_offset <= offset_next;
    end
  end

  // ==========================================================================
  // Chip timing accumulator
  // ==========================================================================

  // Position is 12.16 in samples and wraps with the sample buffer.
  logic [27:0]          due_position;
  logic [STEP_BITS-1:0] chip_step;
  logic [STEP_BITS-1:0] step_term;
  logic                 move_pending;
  logic                 move_later;
  logic [11:0]          lead;
  logic                 due;
  logic                 declare;
  logic                 issue;
  logic [1:0]           queue_count;
  logic                 position_clk;

  // Step register keeps the offset add out of the accumulator path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_step <= STEP_NOMINAL;
    end else begin
      chip_step <= STEP_NOMINAL + STEP_BITS'(step_offset);
    end
  end

  // A pending move adds or removes one whole sample on the next chip.
  always_comb begin
    step_term = chip_step;
    if (move_pending) begin
      if (move_later) begin
        step_term[17:16] = chip_step[17:16] + 2'd1;
      end else begin
        step_term[17:16] = chip_step[17:16] - 2'd1;
      end
    end
  end

  // Chip is due once the sample after its on-time sample has arrived
  assign lead    = sample_index + ~due_position[27:16];
  assign due     = lead != 12'd0 && !lead[11];
  assign declare = due && queue_count != 2'd2;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (declare || in_reset),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      due_position <= '0;
    end else begin
      due_position <= due_position + 28'(step_term);
    end
  end

  // Early moves every finger one sample back, late one sample on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_pending <= 1'b0;
      move_later   <= 1'b0;
    end else if (steer) begin
      move_pending <= 1'b1;
      move_later   <= reference_late;
    end else if (declare) begin
      move_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Strobe queue
  // ==========================================================================

  // Strobes are held at least six cycles apart. A chip that falls due
  // sooner, as after a one-sample slip, waits here for its turn.
  logic [11:0] queue_head;
  logic [11:0] queue_tail;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign issue = queue_count != 2'd0 && cycle_in_chip == LAST_CYCLE;

  assign head_load = (declare && (queue_count == 2'd0 || (queue_count == 2'd1 && issue)))
                  || (issue && queue_count == 2'd2);
  assign tail_load = declare && queue_count == 2'd1 && !issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (declare && !issue) begin
      queue_count <= queue_count + 2'd1;
    end else if (issue && !declare) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_count == 2'd2) begin
      queue_head <= queue_tail;
    end else begin
      queue_head <= due_position[27:16];
    end
  end

  always_ff @(posedge tail_clk) begin
    queue_tail <= due_position[27:16];
  end

  // Overrun status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_overrun <= 1'b0;
    end else if (due && queue_count == 2'd2 && !issue) begin
      strobe_overrun <= 1'b1;
    end else if (strobe_overrun_clear) begin
      strobe_overrun <= 1'b0;
    end
  end

  // ==========================================================================
  // Strobe and cycle count
  // ==========================================================================

  logic [10:0] next_chip_index;
  logic [5:0]  next_chip_in_symbol;
  logic        symbol_start;

  assign symbol_start = next_chip_in_symbol == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_strobe   <= 1'b0;
      symbol_strobe <= 1'b0;
      cycle_in_chip <= LAST_CYCLE;
    end else begin
      chip_strobe   <= issue;
      symbol_strobe <= issue && symbol_start;
      if (issue) begin
        cycle_in_chip <= 3'd0;
      end else if (cycle_in_chip != LAST_CYCLE) begin
        cycle_in_chip <= cycle_in_chip + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Chip and symbol counters
  // ==========================================================================

  logic chip_clk;
  logic symbol_clk;

  clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (issue || in_reset),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_position_int   <= '0;
      chip_index          <= '0;
      chip_in_symbol      <= '0;
      next_chip_index     <= '0;
      next_chip_in_symbol <= '0;
    end else begin
      chip_position_int   <= queue_head;
      chip_index          <= next_chip_index;
      chip_in_symbol      <= next_chip_in_symbol;
      next_chip_in_symbol <= next_chip_in_symbol + 6'd1;
      if ({1'b0, next_chip_index} + 12'd1 >= pn_period) begin
        next_chip_index <= '0;
      end else begin
        next_chip_index <= next_chip_index + 11'd1;
      end
    end
  end

  // Alignment offset, taken at the next symbol start
  logic [23:0] align_step;
  logic        align_pending;
  logic        align_clk;

  clock_gate u_align_gate (
    .clk       (clk),
    .enable    (align_write),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  // Held with the symbol increment already added
  always_ff @(posedge align_clk) begin
    align_step <= {{8{align_offset[15]}}, align_offset} + 24'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_pending <= 1'b0;
    end else if (align_write) begin
      align_pending <= 1'b1;
    end else if (issue && symbol_start) begin
      align_pending <= 1'b0;
    end
  end

  clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    ((issue && symbol_start) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  // The first symbol start after reset brings the index to zero
  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_index <= 24'hFFFFFF;
    end else if (align_pending) begin
      symbol_index <= symbol_index + align_step;
    end else begin
      symbol_index <= symbol_index + 24'd1;
    end
  end

  // ==========================================================================
  // Release position
  // ==========================================================================

  // The release position is 12.24 in samples, in the same frame as
  // due_position. It follows the reference path's on-time point and never
  // takes the whole-sample moves, so no move steps the byte release.
  logic [5:0]          declared_chip;
  logic                symbol_capture;
  logic [35:0]         release_state;
  logic [35:0]         release_base;
  logic [35:0]         release_captured;
  logic [11:0]         symbol_whole;
  logic [31:0]         release_rate;
  logic [9:0]          release_count;
  logic                release_apply;
  logic signed [35:0]  release_adjust;
  logic signed [31:0]  rate_adjust;
  logic                release_clk;

  assign symbol_capture = declare && declared_chip == 6'd0;
  assign release_base   = release_count == 10'd0 ? {due_position, 8'd0} : release_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      declared_chip <= '0;
    end else if (declare) begin
      declared_chip <= declared_chip + 6'd1;
    end
  end

  clock_gate u_release_gate (
    .clk       (clk),
    .enable    (symbol_capture || release_apply),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  // A capture and a correction in the same cycle both land
  always_ff @(posedge release_clk) begin
    if (symbol_capture) begin
      release_captured <= release_base;
      symbol_whole     <= due_position[27:16];
      release_state    <= release_base + {4'd0, release_rate}
                        + (release_apply ? 36'(release_adjust) : 36'd0);
    end else begin
      release_state <= release_state + 36'(release_adjust);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_rate <= 32'h8000_0000;
    end else if (release_apply) begin
      release_rate <= release_rate + 32'(rate_adjust);
    end
  end

  // Reference finger's discriminator
  logic [16*12-1:0] error_by_finger;
  logic [16*4-1:0]  log2_by_finger;
  logic [15:0]      valid_by_finger;
  logic             measure_valid;
  logic [14:0]      measure_error;
  logic [3:0]       measure_log2;

  assign valid_by_finger = 16'(timing_valid);
  assign error_by_finger = (16*12)'(timing_error);
  assign log2_by_finger  = (16*4)'(timing_log2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= valid_by_finger[ref_finger];
    end
  end

  // Neighbouring chips of the PN sequences correlate, which flattens the
  // discriminator to about 0.8 of the offset, so the offset is taken as
  // 5/4 of it, here in 2^-12 sample.
  logic [11:0] reference_error;

  assign reference_error = error_by_finger[ref_finger*12 +: 12];

  always_ff @(posedge clk) begin
    measure_error <= {reference_error[11], reference_error, 2'd0} + {{3{reference_error[11]}}, reference_error};
    measure_log2  <= log2_by_finger[ref_finger*4 +: 4];
  end

  // Growing-memory fit of position and rate. The n-th measurement, with
  // k = floor(log2(n)), corrects the position by e / 2^(k-1) and the rate
  // per symbol by e / 2^(2k-1+L) for a period of 2^L symbols. The rate
  // correction also enters the position, which has already stepped by
  // the old rate.
  logic [9:0]         count_next;
  logic [3:0]         count_order;
  logic [35:0]        measured;
  logic signed [35:0] filter_error;
  logic [3:0]         filter_order;
  logic [3:0]         filter_log2;
  logic               filter_valid;

  assign count_next = release_count == 10'h3FF ? release_count : release_count + 10'd1;
  assign measured   = {symbol_whole, 24'd0} - 36'({{21{measure_error[14]}}, measure_error} << 12);

  always_comb begin
    count_order = 4'd0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (count_next[bit_index]) begin
        count_order = 4'(bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= '0;
      filter_valid  <= 1'b0;
      release_apply <= 1'b0;
    end else begin
      filter_valid  <= measure_valid;
      release_apply <= filter_valid;
      if (measure_valid) begin
        release_count <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (measure_valid) begin
      filter_error <= measured - release_captured;
      filter_order <= count_order;
      filter_log2  <= measure_log2;
    end
  end

  logic [5:0] rate_shift;

  assign rate_shift = 6'(2 * filter_order) - 6'd1 + 6'(filter_log2);

  // Once the fit holds 16 estimates, an error is clamped to a quarter
  // sample. After a slip d saturates for a few periods, and those
  // estimates would otherwise drag the fit by a tenth of a sample.
  localparam logic [3:0] CLAMP_ORDER = 4'd4;

  logic signed [35:0] bounded_error;
  logic               error_over;

  assign error_over = filter_error[35:22] != {14{filter_error[35]}};

  always_comb begin
    bounded_error = filter_error;
    if (filter_order >= CLAMP_ORDER && error_over) begin
      bounded_error = filter_error[35] ? {{14{1'b1}}, 22'd0} : {14'd0, {22{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      if (filter_order == 4'd0) begin
        release_adjust <= filter_error;
        rate_adjust    <= '0;
      end else begin
        release_adjust <= (bounded_error >>> (filter_order - 4'd1)) + (bounded_error >>> rate_shift);
        rate_adjust    <= 32'(bounded_error >>> rate_shift);
      end
    end
  end

  // ==========================================================================
  // Sample phase in core cycles
  // ==========================================================================

  // Sample arrivals give the clk_adc edges to one core cycle. The phase
  // below, in 2^-12 cycle, predicts each arrival from the last by the
  // measured period and is clamped to the cycle of arrival, so it settles
  // within the core period's rounding and keeps the fraction that a
  // single arrival loses.
  logic [15:0] cycle_count;
  logic [15:0] wrap_cycle;
  logic [15:0] period_cycles;
  logic [27:0] arrival_phase;
  logic [27:0] phase_predicted;
  logic [27:0] phase_difference;
  logic [12:0] phase_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Cycles per 4,096 samples, from the second wrap on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap_cycle    <= '0;
      period_cycles <= '0;
    end else if (sample_valid && &sample_index) begin
      wrap_cycle <= cycle_count;
      if (history_full) begin
        period_cycles <= cycle_count - wrap_cycle;
      end
    end
  end

  assign phase_predicted  = arrival_phase + 28'(period_cycles);
  assign phase_difference = phase_predicted - {cycle_count, 12'd0};

  always_comb begin
    if (phase_difference[27]) begin
      phase_offset = '0;
    end else if (phase_difference > 28'h000_1000) begin
      phase_offset = 13'h1000;
    end else begin
      phase_offset = phase_difference[12:0];
    end
  end

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_phase <= '0;
    end else begin
      arrival_phase <= {cycle_count, 12'd0} + 28'(phase_offset);
    end
  end

  // ==========================================================================
  // Release tick
  // ==========================================================================

  logic [11:0] release_whole;
  logic [9:0]  release_fraction;
  logic [14:0] fraction_cycles;
  logic        release_armed;
  logic        release_hit;
  logic [12:0] hit_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] arrival_lead;
  logic [15:0] wait_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        arrival;
  logic [3:0]  wait_count;
  logic        waiting;

  assign arrival_lead = sample_index - release_whole;

  // The release sample must still be ahead when it is armed, or the tick
  // would come late
  release_ahead : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(symbol_capture) |-> arrival_lead[11]
  );
  assign arrival      = release_armed && sample_valid && !arrival_lead[11];

  always_ff @(posedge clk) begin
    if (symbol_capture) begin
      release_whole    <= release_base[35:24] + RELEASE_LEAD;
      release_fraction <= release_base[23:14];
    end
    fraction_cycles <= 15'((26'(release_fraction) * 26'(period_cycles)) >> 10);
    if (arrival) begin
      hit_offset <= phase_offset;
    end
  end

  assign wait_sum = 16'(hit_offset) + 16'(fraction_cycles) + 16'h0FFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_armed <= 1'b0;
      release_hit   <= 1'b0;
      waiting       <= 1'b0;
      wait_count    <= '0;
      release_tick  <= 1'b0;
    end else begin
      release_hit  <= arrival;
      release_tick <= waiting && wait_count == 4'd0;
      if (symbol_capture) begin
        release_armed <= 1'b1;
      end else if (arrival) begin
        release_armed <= 1'b0;
      end
      if (release_hit) begin
        waiting    <= 1'b1;
        wait_count <= wait_sum[15:12];
      end else if (waiting && wait_count == 4'd0) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

endmodule
