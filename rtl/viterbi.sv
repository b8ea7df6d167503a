// ----------------------------------------------------------------------------
// viterbi.sv    K=7 rate 1/2 decoder for four channels
// ----------------------------------------------------------------------------

module viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] in_word,
  input  logic [15:0] in_symbol,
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

  // Channel c is served CHANNEL_CYCLES after channel c-1. A block search and
  // traceback fit in that spacing, so one traceback unit serves all four.
  localparam int CHANNEL_CYCLES = 110;
  localparam int BLOCK_RUN      = 96;

  // ==========================================================================
  // Input word and symbol run
  // ==========================================================================
  logic        word_clock;
  logic [31:0] word;
  logic [6:0]  slot;
  logic [15:0] block_symbol;
  logic [15:0] last_symbol;
  logic [6:0]  run_count;
  logic [6:0]  run_next;
  logic        block_due;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word         <= in_word;
    slot         <= in_symbol[6:0];
    block_symbol <= in_symbol - 16'd95;
    last_symbol  <= in_symbol;
  end

  // A block needs the last 96 symbols in one unbroken run, so every survivor
  // slot it reads was written from the current symbol sequence.
  always_comb begin
    if (in_symbol != last_symbol + 16'd1) begin
      run_next = 7'd1;
    end else if (run_count == 7'(BLOCK_RUN)) begin
      run_next = run_count;
    end else begin
      run_next = run_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= '0;
      block_due <= 1'b0;
    end else if (in_valid) begin
      run_count <= run_next;
      block_due <= in_symbol[4:0] == 5'd31 && run_next == 7'(BLOCK_RUN);
    end
  end

  // ==========================================================================
  // Channel sequencer
  // ==========================================================================
  logic       active;
  logic [1:0] channel;
  logic [6:0] channel_cycle;
  logic       metric_load;
  logic       rotate;
  logic       second_write;
  logic       search_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      channel       <= '0;
      channel_cycle <= '0;
    end else if (in_valid) begin
      active        <= 1'b1;
      channel       <= '0;
      channel_cycle <= 7'd1;
    end else if (active) begin
      if (channel == 2'd3 && channel_cycle == 7'd4) begin
        active <= 1'b0;
      end
      if (channel_cycle == 7'(CHANNEL_CYCLES - 1)) begin
        channel       <= channel + 2'd1;
        channel_cycle <= '0;
      end else begin
        channel_cycle <= channel_cycle + 7'd1;
      end
    end
  end

  assign metric_load  = active && channel_cycle == 7'd1;
  assign rotate       = active && channel_cycle == 7'd2;
  assign second_write = active && channel_cycle == 7'd3;
  assign search_start = second_write && block_due;

  // ==========================================================================
  // Branch metrics
  // ==========================================================================
  logic        metric_clock;
  logic [15:0] metric_next;
  logic [31:0] offset_next;
  logic [15:0] branch;
  logic [31:0] offset;

  branch_metric u_branch_metric (
    .soft_pair      (word[8*channel +: 8]),
    .metric         (metric_next),
    .compare_offset (offset_next)
  );

  clock_gate u_metric_gate (
    .clk       (clk),
    .enable    (metric_load),
    .scan_en   (scan_en),
    .gated_clk (metric_clock)
  );

  always_ff @(posedge metric_clock) begin
    branch <= metric_next;
    offset <= offset_next;
  end

  // ==========================================================================
  // Path metrics
  // ==========================================================================
  logic [63:0] decisions;
  logic [4:0]  search_pair;
  logic [15:0] search_metrics;

  viterbi_metrics u_metrics (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rotate         (rotate),
    .branch_metric  (branch),
    .compare_offset (offset),
    .decisions      (decisions),
    .search_pair    (search_pair),
    .search_metrics (search_metrics)
  );

  // ==========================================================================
  // Best state and traceback
  // ==========================================================================
  logic        search_done;
  logic [5:0]  best_state;
  logic        search_clock;
  logic [1:0]  search_channel;
  logic        traceback_busy;
  logic [1:0]  traceback_channel;
  logic        read_request;
  logic [7:0]  read_address;
  logic [127:0] captured;
  logic        block_valid;
  logic [31:0] block_bits;
  logic [15:0] block_first_symbol;

  viterbi_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (search_start),
    .pair         (search_pair),
    .pair_metrics (search_metrics),
    .done         (search_done),
    .best_state   (best_state)
  );

  clock_gate u_search_gate (
    .clk       (clk),
    .enable    (search_start),
    .scan_en   (scan_en),
    .gated_clk (search_clock)
  );

  always_ff @(posedge search_clock) begin
    search_channel <= channel;
  end

  viterbi_traceback u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (search_done),
    .start_state   (best_state),
    .start_channel (search_channel),
    .start_slot    (slot),
    .start_symbol  (block_symbol),
    .captured      (captured),
    .busy          (traceback_busy),
    .channel       (traceback_channel),
    .read_request  (read_request),
    .read_address  (read_address),
    .block_valid   (block_valid),
    .block_bits    (block_bits),
    .block_symbol  (block_first_symbol)
  );

  // ==========================================================================
  // Survivor memories
  // ==========================================================================
  // Every macro input comes from a flop on the free clock.
  logic        write_clock;
  logic [31:0] write_data;
  logic [31:0] write_high;
  logic [3:0]  select;
  logic [3:0]  write_enable;
  logic [7:0]  address [4];
  logic [31:0] read_data [4];

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (rotate || second_write),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (rotate) begin
      write_data <= decisions[31:0];
      write_high <= decisions[63:32];
    end else begin
      write_data <= write_high;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_port
    logic first_write;
    logic next_write;
    logic traceback_read;
    logic capture_clock;

    assign first_write    = rotate && channel == 2'(c);
    assign next_write     = second_write && channel == 2'(c);
    assign traceback_read = read_request && traceback_channel == 2'(c);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select[c]       <= 1'b0;
        write_enable[c] <= 1'b0;
      end else begin
        select[c]       <= first_write || next_write || traceback_read;
        write_enable[c] <= first_write || next_write;
      end
    end

    always_ff @(posedge clk) begin
      if (first_write || next_write) begin
        address[c] <= {slot, next_write};
      end else begin
        address[c] <= read_address;
      end
    end

    // Read capture
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (traceback_busy && traceback_channel == 2'(c)),
      .scan_en   (scan_en),
      .gated_clk (capture_clock)
    );

    logic [31:0] capture;

    always_ff @(posedge capture_clock) begin
      capture <= read_data[c];
    end

    assign captured[32*c +: 32] = capture;
  end

  sram_256x32 u_survivor0 (
    .clk   (clk),
    .cs    (select[0]),
    .we    (write_enable[0]),
    .addr  (address[0]),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sram_256x32 u_survivor1 (
    .clk   (clk),
    .cs    (select[1]),
    .we    (write_enable[1]),
    .addr  (address[1]),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  sram_256x32 u_survivor2 (
    .clk   (clk),
    .cs    (select[2]),
    .we    (write_enable[2]),
    .addr  (address[2]),
    .wdata (write_data),
    .rdata (read_data[2])
  );

  sram_256x32 u_survivor3 (
    .clk   (clk),
    .cs    (select[3]),
    .we    (write_enable[3]),
    .addr  (address[3]),
    .wdata (write_data),
    .rdata (read_data[3])
  );

  // ==========================================================================
  // Byte output
  // ==========================================================================
  output_stage u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .block_valid    (block_valid),
    .block_bits     (block_bits),
    .block_channel  (traceback_channel),
    .block_symbol   (block_first_symbol),
    .release_word   (in_valid && in_symbol[2:0] == 3'd7),
    .timed_release  (timed_release),
    .frame_bytes    (frame_bytes),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_frame      (out_frame),
    .overflow       (overflow),
    .overflow_clear (overflow_clear)
  );

endmodule
