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

  input  logic [FINGERS-1:0] move_early,
  input  logic [FINGERS-1:0] move_late,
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
  input  logic               strobe_overrun_clear
);

  localparam int          STEP_BITS    = 18;
  localparam int          OFFSET_BITS  = 14;
  localparam logic [17:0] STEP_NOMINAL = 18'h2_0000;
  localparam int          OFFSET_LIMIT = 4096;
  localparam logic [2:0]  LAST_CYCLE   = 3'd5;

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

endmodule
