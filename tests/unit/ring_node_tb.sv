// ----------------------------------------------------------------------------
// ring_node_tb.sv    Ring node packet order, gaps and reset release
// ----------------------------------------------------------------------------

// Every run on ring_out is split at idle cycles and compared word for word
// with the packets predicted from ring_in. +damaged_rule also splits it
// between words with no idle cycle, which must fail.
module ring_node_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [3:0] NODE             = 4'h5;
  localparam logic [3:0] OTHER_NODE       = 4'h9;
  localparam logic [9:0] LOCK_THRESHOLD   = 10'h011;
  localparam logic [1:0] COMMAND_RESERVED = 2'b00;
  localparam logic [1:0] COMMAND_WRITE    = 2'b01;
  localparam logic [1:0] COMMAND_READ     = 2'b10;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b11;
  localparam logic [15:0] STATUS_FORMAT   = 16'h0002;

  localparam int RANDOM_PACKETS  = 3000;
  localparam int RESPONSE_WAIT   = 400;
  localparam int REPORTED_ERRORS = 20;

  typedef logic [15:0] word_queue_t[$];

  logic        clk_ring = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        request;
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic        acknowledge = 1'b0;
  logic [31:0] read_data = '0;

  always #20 clk_ring = ~clk_ring;
  always #4.808 clk_core = ~clk_core;

  ring_node #(
    .NODE_ADDRESS (NODE)
  ) dut (
    .clk            (clk_ring),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .core_in_reset  (1'b0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .address        (address),
    .write          (write),
    .write_data     (write_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  int errors;
  int phase_errors;
  bit damaged_rule;

  function automatic void fail(input string message);
    errors++;
    phase_errors++;
    if (phase_errors <= REPORTED_ERRORS) begin
      $error("%s", message);
    end
  endfunction

  // ==========================================================================
  // Register file model
  // ==========================================================================

  // The core acts on the synchronized rising edge of request, raises
  // acknowledge a few cycles later and lowers it once request is seen low.
  logic [31:0] core_registers [1024];
  logic        request_stage1 = 1'b0;
  logic        request_stage2 = 1'b0;
  logic        request_seen = 1'b0;
  int          access_wait;
  int          accesses;

  always @(posedge clk_core) begin
    request_stage1 <= request;
    request_stage2 <= request_stage1;
    request_seen   <= request_stage2;

    if (access_wait > 0) begin
      access_wait <= access_wait - 1;
      if (access_wait == 1) begin
        acknowledge <= 1'b1;
      end
    end else if (request_stage2 && !request_seen) begin
      accesses++;
      if (write) begin
        core_registers[address] <= write_data;
      end else begin
        read_data <= core_registers[address];
      end
      access_wait <= 2 + int'($urandom_range(0, 3));
    end else if (!request_stage2) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Reference rule
  // ==========================================================================

  // A run on ring_in is a packet. A request for this node is consumed and
  // answered, and any other packet leaves unchanged as one run. A run that
  // has a word in reset is dropped whole, while one that starts in the first
  // cycle after release is a packet.
  logic [31:0] reference_registers [1024];
  word_queue_t expected_forward[$];
  longint      expected_start[$];
  bit          expected_quiet[$];
  word_queue_t expected_response[$];
  int          expected_accesses;
  bit          request_outstanding;

  longint      cycle;
  bit          in_reset;
  bit          output_was_valid;
  word_queue_t input_run;
  longint      input_start;
  bit          input_quiet;
  bit          input_dropped;
  word_queue_t output_run;
  longint      output_start;
  int          forwarded;
  int          responses;
  int          dropped;
  int          latency_checks;

  function automatic logic [15:0] header(input logic [1:0] command, input logic [3:0] node,
                                         input logic [9:0] register);
    return {command, node, register};
  endfunction

  function automatic word_queue_t status_response(input logic [9:0] register, input logic [15:0] status);
    return {header(COMMAND_RESPONSE, NODE, register), status};
  endfunction

  function automatic void predict_request(input word_queue_t words);
    logic [1:0] command;
    logic [9:0] register;

    command  = words[0][15:14];
    register = words[0][9:0];
    if (command == COMMAND_READ && words.size() == 1) begin
      expected_accesses++;
      expected_response.push_back({header(COMMAND_RESPONSE, NODE, register),
                                   reference_registers[register][31:16],
                                   reference_registers[register][15:0]});
    end else if (command == COMMAND_WRITE && words.size() == 3) begin
      expected_accesses++;
      reference_registers[register] = {words[1], words[2]};
      expected_response.push_back(status_response(register, 16'h0000));
    end else begin
      expected_response.push_back(status_response(register, STATUS_FORMAT));
    end
  endfunction

  function automatic void finish_input_run();
    logic [15:0] first_word;

    first_word = input_run[0];
    if (input_dropped) begin
      dropped++;
    end else if (first_word[15:14] != COMMAND_RESPONSE && first_word[13:10] == NODE) begin
      predict_request(input_run);
    end else begin
      expected_forward.push_back(input_run);
      expected_start.push_back(input_start);
      expected_quiet.push_back(input_quiet);
    end
    input_run.delete();
  endfunction

  function automatic string show(input word_queue_t words);
    string text;

    text = "";
    foreach (words[index]) begin
      text = {text, $sformatf(" %04h", words[index])};
    end
    return text;
  endfunction

  // Drop the predictions that a merged run has taken in, so that one merge
  // is reported once
  function automatic void resume_after_merge(input int matched);
    while (matched < output_run.size() && expected_forward.size() != 0) begin
      matched += expected_forward[0].size();
      void'(expected_forward.pop_front());
      void'(expected_start.pop_front());
      void'(expected_quiet.pop_front());
    end
  endfunction

  function automatic void finish_output_run();
    logic [15:0] first_word;
    word_queue_t expected;
    longint      arrival;
    bit          quiet;

    first_word = output_run[0];
    if (first_word[15:14] == COMMAND_RESPONSE && first_word[13:10] == NODE) begin
      responses++;
      if (expected_response.size() == 0) begin
        fail($sformatf("cycle %0d: response%s with no request", output_start, show(output_run)));
      end else begin
        expected = expected_response.pop_front();
        if (output_run != expected) begin
          fail($sformatf("cycle %0d: response%s, expected%s", output_start, show(output_run),
                         show(expected)));
        end
        request_outstanding = 1'b0;
      end
    end else if (expected_forward.size() == 0) begin
      fail($sformatf("cycle %0d: packet%s was never sent", output_start, show(output_run)));
    end else begin
      forwarded++;
      expected = expected_forward.pop_front();
      arrival  = expected_start.pop_front();
      quiet    = expected_quiet.pop_front();
      if (output_run.size() > expected.size() && output_run[0:expected.size()-1] == expected) begin
        fail($sformatf("cycle %0d: packet%s merged with the next one into%s", output_start,
                       show(expected), show(output_run)));
        resume_after_merge(expected.size());
      end else if (output_run.size() < expected.size() && expected[0:output_run.size()-1] == output_run) begin
        fail($sformatf("cycle %0d: packet%s split, first part%s", output_start, show(expected),
                       show(output_run)));
        expected_forward.push_front(expected[output_run.size():$]);
        expected_start.push_front(arrival);
        expected_quiet.push_front(1'b0);
      end else if (output_run != expected) begin
        fail($sformatf("cycle %0d: packet%s, expected%s", output_start, show(output_run),
                       show(expected)));
      end else if (quiet) begin
        latency_checks++;
        if (output_start != arrival + 1) begin
          fail($sformatf("cycle %0d: packet%s left %0d cycles after it reached an idle node",
                         output_start, show(expected), output_start - arrival));
        end
      end
    end
    output_run.delete();
  endfunction

  // Inputs change at the falling edge and the node's flops at the rising
  // edge, so the values read here are those of the cycle that just ended.
  always @(posedge clk_ring) begin
    cycle++;
    in_reset = rst_n !== 1'b1;

    // Input runs, lost if any word of them passes in reset
    if (ring_in_valid) begin
      if (input_run.size() == 0) begin
        input_start   = cycle;
        input_quiet   = !output_was_valid && !ring_out_valid;
        input_dropped = 1'b0;
      end
      input_dropped = input_dropped || in_reset;
      input_run.push_back(ring_in_data);
    end else if (input_run.size() != 0) begin
      finish_input_run();
    end

    // Output runs
    if (in_reset) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: ring_out_valid is %b in reset", cycle, ring_out_valid));
      end
    end else if (ring_out_valid === 1'b1) begin
      if (output_run.size() == 0) begin
        output_start = cycle;
      end
      output_run.push_back(ring_out_data);
      if (damaged_rule) begin
        finish_output_run();
      end
    end else if (output_run.size() != 0) begin
      finish_output_run();
    end
    if (!in_reset && $isunknown(ring_out_valid)) begin
      fail($sformatf("cycle %0d: ring_out_valid is unknown", cycle));
    end
    output_was_valid = ring_out_valid === 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send(input word_queue_t words);
    foreach (words[index]) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data  = words[index];
    end
  endtask

  // Idle words carry junk data
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data  = 16'($urandom);
    end
  endtask

  task automatic await_response();
    int waited;

    waited = 0;
    while (request_outstanding && waited < RESPONSE_WAIT) begin
      @(posedge clk_ring);
      waited++;
    end
    if (request_outstanding) begin
      fail($sformatf("cycle %0d: no response", cycle));
      request_outstanding = 1'b0;
      expected_response.delete();
    end
  endtask

  task automatic await_drain();
    idle(12);
    await_response();
    idle(12);
    if (expected_forward.size() != 0) begin
      fail($sformatf("cycle %0d: %0d packets were not forwarded, first%s", cycle,
                     expected_forward.size(), show(expected_forward[0])));
      expected_forward.delete();
      expected_start.delete();
      expected_quiet.delete();
    end
  endtask

  function automatic logic [3:0] other_node();
    logic [3:0] node;

    node = 4'($urandom);
    return node == NODE ? OTHER_NODE : node;
  endfunction

  function automatic word_queue_t other_packet(input int length);
    word_queue_t words;

    words.push_back({2'($urandom), other_node(), 10'($urandom)});
    for (int index = 1; index < length; index++) begin
      words.push_back(16'($urandom));
    end
    return words;
  endfunction

  function automatic word_queue_t random_request();
    logic [9:0]  register;
    logic [31:0] data;

    register = 10'($urandom_range(0, 31));
    data     = $urandom;
    case ($urandom_range(0, 9))
      0:       return {header(COMMAND_RESERVED, NODE, register)};
      1:       return {header(COMMAND_READ, NODE, register), data[15:0]};
      2:       return {header(COMMAND_WRITE, NODE, register), data[31:16]};
      3, 4, 5: return {header(COMMAND_WRITE, NODE, register), data[31:16], data[15:0]};
      default: return {header(COMMAND_READ, NODE, register)};
    endcase
  endfunction

  // ==========================================================================
  // Held packet behind a response
  // ==========================================================================

  // A read of LOCK_THRESHOLD, then a short packet for node 9 that reaches
  // the node while the response leaves, then after a gap a second packet.
  // Offset 0 with gap 2 puts the second header in the cycle after the last
  // held word left.
  task automatic held_packet_case(input int held_length, input int offset, input int gap,
                                  input int next_length);
    int waited;
    int errors_before;

    errors_before       = errors;
    request_outstanding = 1'b1;
    send({header(COMMAND_READ, NODE, LOCK_THRESHOLD)});
    idle(1);

    waited = 0;
    do begin
      @(posedge clk_ring);
      waited++;
    end while (!(ring_out_valid && ring_out_data == header(COMMAND_RESPONSE, NODE, LOCK_THRESHOLD))
               && waited < RESPONSE_WAIT);

    if (offset > 0) begin
      idle(offset);
    end
    send(other_packet(held_length));
    idle(gap);
    send(other_packet(next_length));
    await_drain();
    if (errors != errors_before) begin
      $display("held packet of %0d words at offset %0d, gap %0d: %0d errors", held_length, offset,
               gap, errors - errors_before);
    end
  endtask

  // ==========================================================================
  // Reset release within a packet
  // ==========================================================================

  // rst_ring_n is low for 200 ns and rises at the falling edge that drives
  // word 'position' of the packet. From position 1 on, the rest of the
  // packet must be dropped. At positions -1 and 0 it is forwarded whole.
  task automatic release_case(input int position);
    word_queue_t words;
    int          start;
    int          errors_before;

    errors_before = errors;
    words         = {16'h4555, 16'h5411, 16'h0000, 16'h1001};
    start         = 5 - position;
    for (int step = 0; step < start + words.size() + 1; step++) begin
      @(negedge clk_ring);
      if (step == 0) begin
        rst_n = 1'b0;
      end
      if (step == 5) begin
        rst_n = 1'b1;
      end
      if (step >= start && step < start + words.size()) begin
        ring_in_valid = 1'b1;
        ring_in_data  = words[step - start];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data  = 16'($urandom);
      end
    end
    await_drain();
    if (errors != errors_before) begin
      $display("release at word %0d of the packet: %0d errors", position, errors - errors_before);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;

    damaged_rule = $test$plusargs("damaged_rule");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int index = 0; index < 1024; index++) begin
      core_registers[index]      = {6'd0, 10'(index), 16'(index) ^ 16'hA5A5};
      reference_registers[index] = core_registers[index];
    end
    core_registers[LOCK_THRESHOLD]      = 32'h0000_0040;
    reference_registers[LOCK_THRESHOLD] = 32'h0000_0040;

    // Reset by an edge, so that the node's flops see it
    #1;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);

    // Held packet behind a response
    for (int held_length = 1; held_length <= 2; held_length++) begin
      for (int offset = 0; offset <= 4; offset++) begin
        for (int gap = 1; gap <= 3; gap++) begin
          held_packet_case(held_length, offset, gap, 3);
        end
      end
    end
    $display("held packet cases done at cycle %0d, %0d errors", cycle, errors);

    // Reset release within a packet
    phase_errors = 0;
    for (int position = -1; position <= 3; position++) begin
      release_case(position);
    end
    request_outstanding = 1'b1;
    send({header(COMMAND_READ, NODE, LOCK_THRESHOLD)});
    await_drain();
    $display("reset release cases done at cycle %0d, %0d errors", cycle, errors);

    // Random stream
    phase_errors = 0;
    for (int packet = 0; packet < RANDOM_PACKETS; packet++) begin
      if (!request_outstanding && $urandom_range(0, 3) == 0) begin
        request_outstanding = 1'b1;
        send(random_request());
      end else begin
        send(other_packet($urandom_range(0, 3) == 0 ? $urandom_range(4, 8) : $urandom_range(1, 3)));
      end
      idle($urandom_range(0, 7) == 0 ? $urandom_range(3, 12) : $urandom_range(1, 2));
    end
    await_drain();
    $display("random stream done at cycle %0d, %0d errors", cycle, errors);

    // Totals
    phase_errors = 0;
    if (accesses != expected_accesses) begin
      fail($sformatf("%0d register accesses, expected %0d", accesses, expected_accesses));
    end
    for (int index = 0; index < 1024; index++) begin
      if (core_registers[index] !== reference_registers[index]) begin
        fail($sformatf("register 0x%03h holds 0x%08h, expected 0x%08h", index,
                       core_registers[index], reference_registers[index]));
      end
    end

    $display("%0d packets forwarded (%0d with latency checked), %0d responses, %0d runs dropped, %0d errors",
             forwarded, latency_checks, responses, dropped, errors);
    if (errors == 0) begin
      $display("RING NODE PASS");
    end else begin
      $display("RING NODE FAIL");
    end
    $finish;
  end

endmodule
