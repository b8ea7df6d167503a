// ----------------------------------------------------------------------------
// combiner.sv    Pilot-weighted symbol combiner with timed release
// ----------------------------------------------------------------------------

module combiner #(
  parameter int FINGERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        symbol_strobe,
  input  logic [23:0] symbol_index,
  input  logic        chain_valid,
  input  logic [165:0] chain_data,
  input  logic [4:0]  combiner_shift,
  input  logic [4:0]  soft_shift,
  output logic        soft_valid,
  output logic [31:0] soft_word,
  output logic [23:0] soft_symbol
);

  localparam int RELEASE_SYMBOLS = 34;
  localparam int DEPTH           = FINGERS;
  localparam int POINTER_BITS    = $clog2(DEPTH + 1);

  // Cycles counted from symbol_strobe
  localparam int RELEASE_CYCLE = 2;
  localparam int EMIT_CYCLE    = 24;

  // Issue to stage: multiplier 5, shift 6, saturate 7, add 8
  localparam int READ_STAGE = 5;
  localparam int ADD_STAGE  = 8;

  // ==========================================================================
  // Result queue
  // ==========================================================================

  logic [DEPTH-1:0][165:0]  queue;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS-1:0]  queue_count;
  logic                     queue_pop;
  logic [165:0]             head;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [165:0] entry_word;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (chain_valid && write_pointer == POINTER_BITS'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= chain_data;
    end

    assign queue[entry] = entry_word;
  end

  // A finger produces one result per symbol, so the queue never holds more
  // than FINGERS results and a full queue cannot occur.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (chain_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + POINTER_BITS'(chain_valid) - POINTER_BITS'(queue_pop);
    end
  end

  assign head = queue[read_pointer[$clog2(DEPTH)-1:0]];

  // ==========================================================================
  // Release timing
  // ==========================================================================

  logic [4:0]  strobe_cycle;
  logic        release_start;
  logic        release_pending;
  logic [1:0]  release_channel;
  logic [23:0] release_symbol;
  logic        initializing;
  logic [7:0]  initialize_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_cycle <= 5'd31;
    end else if (symbol_strobe) begin
      strobe_cycle <= '0;
    end else if (strobe_cycle != 5'd31) begin
      strobe_cycle <= strobe_cycle + 1'b1;
    end
  end

  assign release_start = !symbol_strobe && strobe_cycle == 5'(RELEASE_CYCLE);

  // ==========================================================================
  // Operation issue
  // ==========================================================================

  // Operations issue every other cycle, which also holds the multiplier
  // operands for the two cycles it needs. Reads and writes then fall on
  // opposite cycles, so the single macro port never sees both at once.
  logic        slot_phase;
  logic        issue_release;
  logic        issue_combine;
  logic [1:0]  combine_channel;

  assign issue_release = !slot_phase && !initializing && release_pending;
  assign issue_combine = !slot_phase && !initializing && !release_pending && queue_count != '0;
  assign queue_pop     = issue_combine && combine_channel == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase      <= 1'b0;
      combine_channel <= '0;
      release_pending <= 1'b0;
      release_channel <= '0;
    end else begin
      slot_phase <= ~slot_phase;
      if (issue_combine) begin
        combine_channel <= combine_channel + 1'b1;
      end
      if (release_start) begin
        release_pending <= 1'b1;
        release_channel <= '0;
      end else if (issue_release) begin
        release_channel <= release_channel + 1'b1;
        if (release_channel == 2'd3) begin
          release_pending <= 1'b0;
        end
      end
    end
  end

  logic release_clk;

  clock_gate u_release_gate (
    .clk       (clk),
    .enable    (release_start),
    .scan_en   (scan_en),
    .gated_clk (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_symbol <= symbol_index - 24'(RELEASE_SYMBOLS);
  end

  // Operand selection
  logic               issue_valid;
  logic signed [15:0] select_data_i;
  logic signed [15:0] select_data_q;
  logic [7:0]         select_address;

  assign issue_valid = issue_release || issue_combine;

  always_comb begin
    select_data_i = '0;
    select_data_q = '0;
    for (int c = 0; c < 4; c++) begin
      if (combine_channel == 2'(c)) begin
        select_data_i = head[159 - 32*c -: 16];
        select_data_q = head[143 - 32*c -: 16];
      end
    end
    if (issue_release) begin
      select_address = {release_symbol[5:0], release_channel};
    end else begin
      select_address = {head[165:160], combine_channel};
    end
  end

  // ==========================================================================
  // Operation pipeline
  // ==========================================================================

  logic        [ADD_STAGE-1:0] stage_valid;
  logic        [ADD_STAGE-1:0] stage_release;
  logic        [7:0]           stage_address [ADD_STAGE];
  logic signed [15:0]         operand_data_i;
  logic signed [15:0]         operand_data_q;
  logic signed [15:0]         operand_pilot_i;
  logic signed [15:0]         operand_pilot_q;
  logic                       operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data_i  <= select_data_i;
    operand_data_q  <= select_data_q;
    operand_pilot_i <= head[31:16];
    operand_pilot_q <= head[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_release <= '0;
    end else begin
      stage_valid   <= {stage_valid[ADD_STAGE-2:0], issue_valid};
      stage_release <= {stage_release[ADD_STAGE-2:0], issue_release};
    end
  end

  // Address travels with the operation
  logic address_clk;

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  logic [7:0] issue_address;

  always_ff @(posedge address_clk) begin
    issue_address <= select_address;
  end

  assign stage_address[0] = issue_address;

  for (genvar stage = 1; stage < ADD_STAGE; stage++) begin : g_address
    logic       stage_clk;
    logic [7:0] address;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      address <= stage_address[stage-1];
    end

    assign stage_address[stage] = address;
  end

  // Weighted product
  logic               product_valid;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;

  complex_multiplier u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage_valid[0]),
    .a_i       (operand_data_i),
    .a_q       (operand_data_q),
    .b_i       (operand_pilot_i),
    .b_q       (operand_pilot_q),
    .out_valid (product_valid),
    .out_i     (product_i),
    .out_q     (product_q)
  );

  // Scale and saturate
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic signed [15:0] weighted_i;
  logic signed [15:0] weighted_q;
  logic               scale_clk;
  logic               saturate_clk;

  clock_gate u_scale_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (scale_clk)
  );

  clock_gate u_saturate_gate (
    .clk       (clk),
    .enable    (stage_valid[ADD_STAGE-2]),
    .scan_en   (scan_en),
    .gated_clk (saturate_clk)
  );

  always_ff @(posedge scale_clk) begin
    scaled_i <= product_i >>> combiner_shift;
    scaled_q <= product_q >>> combiner_shift;
  end

  always_ff @(posedge saturate_clk) begin
    weighted_i <= saturate_16(scaled_i);
    weighted_q <= saturate_16(scaled_q);
  end

  // ==========================================================================
  // Buffer macro port
  // ==========================================================================

  logic        buffer_cs;
  logic        buffer_we;
  logic [7:0]  buffer_address;
  logic [31:0] buffer_wdata;
  logic [31:0] buffer_rdata;
  logic [31:0] read_word;
  logic        read_now;
  logic        write_now;
  logic [31:0] new_word;

  assign read_now  = stage_valid[READ_STAGE-1];
  assign write_now = initializing || stage_valid[ADD_STAGE-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_cs <= 1'b0;
      buffer_we <= 1'b0;
    end else begin
      buffer_cs <= read_now || write_now;
      buffer_we <= write_now;
    end
  end

  logic port_address_clk;
  logic port_data_clk;

  clock_gate u_port_address_gate (
    .clk       (clk),
    .enable    (read_now || write_now),
    .scan_en   (scan_en),
    .gated_clk (port_address_clk)
  );

  clock_gate u_port_data_gate (
    .clk       (clk),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (port_data_clk)
  );

  always_ff @(posedge port_address_clk) begin
    if (initializing) begin
      buffer_address <= initialize_address;
    end else if (write_now) begin
      buffer_address <= stage_address[ADD_STAGE-1];
    end else begin
      buffer_address <= stage_address[READ_STAGE-1];
    end
  end

  always_ff @(posedge port_data_clk) begin
    buffer_wdata <= initializing ? 32'd0 : new_word;
  end

  sram_256x32 u_buffer (
    .clk   (clk),
    .cs    (buffer_cs),
    .we    (buffer_we),
    .addr  (buffer_address),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  // Read data arrives after the falling edge, so it is captured unchanged
  always_ff @(posedge clk) begin
    read_word <= buffer_rdata;
  end

  // ==========================================================================
  // Accumulate with bypass
  // ==========================================================================

  // An operation issued two cycles earlier writes its entry one edge after
  // this operation read it. Its result is taken from the write data instead.
  logic [1:0]  write_history;
  logic        bypass;
  logic [31:0] old_word;
  logic [7:0]  buffer_address_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_history <= '0;
    end else begin
      write_history <= {write_history[0], stage_valid[ADD_STAGE-1]};
    end
  end

  assign bypass   = write_history[1] && buffer_address_written == stage_address[ADD_STAGE-1];
  assign old_word = bypass ? buffer_wdata : read_word;

  always_ff @(posedge port_data_clk) begin
    buffer_address_written <= stage_address[ADD_STAGE-1];
  end

  always_comb begin
    if (stage_release[ADD_STAGE-1]) begin
      new_word = '0;
    end else begin
      new_word = {add_saturate_16(old_word[31:16], weighted_q),
                  add_saturate_16(old_word[15:0], weighted_i)};
    end
  end

  // ==========================================================================
  // Soft decision
  // ==========================================================================

  logic [31:0] release_word;
  logic [1:0]  release_word_channel;
  logic        release_word_valid;
  logic signed [15:0] soft_scaled_i;
  logic signed [15:0] soft_scaled_q;
  logic [1:0]  soft_scaled_channel;
  logic        soft_scaled_valid;
  logic        release_word_clk;
  logic        soft_scaled_clk;
  logic        release_add;

  assign release_add = stage_valid[ADD_STAGE-1] && stage_release[ADD_STAGE-1];

  clock_gate u_release_word_gate (
    .clk       (clk),
    .enable    (release_add),
    .scan_en   (scan_en),
    .gated_clk (release_word_clk)
  );

  clock_gate u_soft_scaled_gate (
    .clk       (clk),
    .enable    (release_word_valid),
    .scan_en   (scan_en),
    .gated_clk (soft_scaled_clk)
  );

  always_ff @(posedge release_word_clk) begin
    release_word         <= old_word;
    release_word_channel <= stage_address[ADD_STAGE-1][1:0];
  end

  always_ff @(posedge soft_scaled_clk) begin
    soft_scaled_i       <= $signed(release_word[15:0]) >>> soft_shift;
    soft_scaled_q       <= $signed(release_word[31:16]) >>> soft_shift;
    soft_scaled_channel <= release_word_channel;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_word_valid <= 1'b0;
      soft_scaled_valid  <= 1'b0;
    end else begin
      release_word_valid <= release_add;
      soft_scaled_valid  <= release_word_valid;
    end
  end

  // Soft bits per channel
  logic [31:0] soft_collect;

  for (genvar c = 0; c < 4; c++) begin : g_soft
    logic       soft_clk;
    logic [7:0] soft_pair;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (soft_scaled_valid && soft_scaled_channel == 2'(c)),
      .scan_en   (scan_en),
      .gated_clk (soft_clk)
    );

    always_ff @(posedge soft_clk) begin
      soft_pair <= {saturate_soft(soft_scaled_q), saturate_soft(soft_scaled_i)};
    end

    assign soft_collect[8*c +: 8] = soft_pair;
  end

  // ==========================================================================
  // Output word
  // ==========================================================================

  logic emit;
  logic emit_clk;

  assign emit = !symbol_strobe && strobe_cycle == 5'(EMIT_CYCLE);

  clock_gate u_emit_gate (
    .clk       (clk),
    .enable    (emit),
    .scan_en   (scan_en),
    .gated_clk (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    soft_word   <= soft_collect;
    soft_symbol <= release_symbol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= emit && !initializing;
    end
  end

  // ==========================================================================
  // Buffer clear after reset
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initializing       <= 1'b1;
      initialize_address <= '0;
    end else if (initializing) begin
      initialize_address <= initialize_address + 1'b1;
      if (initialize_address == 8'hFF) begin
        initializing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic signed [15:0] saturate_16(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sd32767;
    end else if (value < -33'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] add_saturate_16(input logic signed [15:0] left,
                                                         input logic signed [15:0] right);
    logic signed [16:0] sum;
    sum = 17'(left) + 17'(right);
    if (sum[16] != sum[15]) begin
      return sum[16] ? -16'sd32768 : 16'sd32767;
    end else begin
      return sum[15:0];
    end
  endfunction

  function automatic logic [3:0] saturate_soft(input logic signed [15:0] value);
    if (value > 16'sd7) begin
      return 4'd7;
    end else if (value < -16'sd7) begin
      return 4'b1001;
    end else begin
      return value[3:0];
    end
  endfunction

endmodule
