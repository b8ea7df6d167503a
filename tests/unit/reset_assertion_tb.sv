// ----------------------------------------------------------------------------
// reset_assertion_tb.sv    Reset assertion in the middle of a core cycle
// ----------------------------------------------------------------------------

// The whole block in traffic, with rst_core_n and rst_adc_n asserted alone
// at many phases well inside a clk_core cycle, and axi_aresetn asserted just
// after a clk_core edge. Every signal that leaves flops of the asserted reset
// for flops that it does not clear must hold its value until the next
// clk_core edge. +damaged_rule moves the end of that window to just after
// the edge, which must fail.
module reset_assertion_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 9.615;
  localparam real ADC_PERIOD  = 30.517;
  localparam real RING_PERIOD = 40.0;

  // Latest edges allowed by the specification, late synchronizer included
  localparam int UNIT_EDGES_LATEST  = 4;
  localparam int WRITE_EDGES_LATEST = 3;
  localparam int READ_EDGES_LATEST  = 3;

  // Pin lengths
  localparam int CORE_RESET_CYCLES = 14;
  localparam int ADC_RESET_CYCLES  = 3;
  localparam int AXI_RESET_CYCLES  = 3;

  localparam int EVENTS         = 24;
  localparam int TRIGGER_CYCLES = 40000;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic clk_core = 1'b0;
  logic clk_adc  = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(ADC_PERIOD / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #7.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  logic        rst_core_n  = 1'b0;
  logic        rst_adc_n   = 1'b0;
  logic        rst_ring_n  = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic [7:0]  adc_i       = '0;
  logic [7:0]  adc_q       = '0;
  logic [7:0]  out_data;
  logic [1:0]  out_channel;
  logic        out_frame;
  logic        out_valid;
  logic        out_ready   = 1'b1;
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awlock;
  logic [3:0]  axi_awcache;
  logic [2:0]  axi_awprot;
  logic [3:0]  axi_awqos;
  logic        axi_awvalid;
  logic        axi_awready = 1'b1;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready  = 1'b1;
  logic [3:0]  axi_bid     = '0;
  logic [1:0]  axi_bresp   = '0;
  logic        axi_bvalid  = 1'b0;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arlock;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic [3:0]  axi_arqos;
  logic        axi_arvalid;
  logic        axi_arready = 1'b1;
  logic [3:0]  axi_rid     = '0;
  logic [63:0] axi_rdata   = '0;
  logic [1:0]  axi_rresp   = '0;
  logic        axi_rlast   = 1'b0;
  logic        axi_rvalid  = 1'b0;
  logic        axi_rready;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  demod dut (.*);

  always @(posedge clk_adc) begin
    adc_i <= 8'($urandom);
    adc_q <= 8'($urandom);
  end

  // ==========================================================================
  // SDRAM
  // ==========================================================================

  // Every address and beat is taken at once, a B follows each last W beat,
  // and each read burst returns 8 beats
  int responses_owed;
  int bursts_owed;
  int beat;

  always @(posedge clk_core or negedge axi_aresetn) begin
    if (!axi_aresetn) begin
      responses_owed = 0;
      bursts_owed    = 0;
      beat           = 0;
      axi_bvalid    <= 1'b0;
      axi_rvalid    <= 1'b0;
      axi_rlast     <= 1'b0;
    end else begin
      if (axi_bvalid && axi_bready) responses_owed--;
      if (axi_wvalid && axi_wready && axi_wlast) responses_owed++;
      axi_bvalid <= responses_owed > 0;

      if (axi_rvalid && axi_rready) begin
        if (beat == 7) begin
          beat = 0;
          bursts_owed--;
        end else begin
          beat++;
        end
      end
      if (axi_arvalid && axi_arready) bursts_owed++;
      axi_rvalid <= bursts_owed > 0;
      axi_rlast  <= bursts_owed > 0 && beat == 7;
      axi_rdata  <= {$urandom, $urandom};
    end
  end

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  typedef struct packed {
    logic [10:0] unit_reset;
    logic        read_side_reset;
    logic        ring_in_reset;
    logic        sample_valid;
    logic        write_start;
    logic        write_word_valid;
    logic        read_start;
    logic        read_hold;
    logic        drain_request;
    logic        out_valid;
    logic        write_free;
    logic        read_free;
    logic        write_done;
    logic        beat_valid;
    logic        drain_done;
  } crossing_t;

  function automatic crossing_t crossing();
    crossing_t value;

    value.unit_reset       = dut.unit_rst_n;
    value.read_side_reset  = dut.fifo_read_rst_n;
    value.ring_in_reset    = dut.ring_in_reset;
    value.sample_valid     = dut.sample_valid;
    value.write_start      = dut.u_deinterleaver.write_start;
    value.write_word_valid = dut.u_deinterleaver.copy_valid[2];
    value.read_start       = dut.u_deinterleaver.read_start;
    value.read_hold        = dut.u_deinterleaver.read_hold;
    value.drain_request    = dut.drain_request;
    value.out_valid        = out_valid;
    value.write_free       = dut.u_deinterleaver.write_free;
    value.read_free        = dut.u_deinterleaver.read_free;
    value.write_done       = dut.u_deinterleaver.write_done;
    value.beat_valid       = dut.u_deinterleaver.beat_valid;
    value.drain_done       = dut.drain_done;
    return value;
  endfunction

  // Core-reset side, ADC-reset side and AXI-reset side of the crossings
  localparam crossing_t CORE_SIDE = '{unit_reset: '1, read_side_reset: 1'b1, ring_in_reset: 1'b1,
                                      sample_valid: 1'b1, write_start: 1'b1, write_word_valid: 1'b1,
                                      read_start: 1'b1, read_hold: 1'b1, drain_request: 1'b1,
                                      out_valid: 1'b1, default: '0};
  localparam crossing_t ADC_SIDE  = '{read_side_reset: 1'b1, sample_valid: 1'b1, default: '0};
  localparam crossing_t AXI_SIDE  = '{write_free: 1'b1, read_free: 1'b1, write_done: 1'b1,
                                      beat_valid: 1'b1, drain_done: 1'b1, drain_request: 1'b1,
                                      default: '0};

  int core_edges;
  int adc_edges;

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_adc) adc_edges++;

  bit damaged_rule;
  int errors;
  int windows;
  int triggered;

  // Latencies seen, in edges
  int unit_edges_most;
  int release_edges_least = 1000;
  int write_edges_most;
  int read_edges_most;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic string changed(input crossing_t held, input crossing_t seen);
    string names;

    names = "";
    if (held.unit_reset       !== seen.unit_reset)       names = {names, " unit_rst_n"};
    if (held.read_side_reset  !== seen.read_side_reset)  names = {names, " fifo_read_rst_n"};
    if (held.ring_in_reset    !== seen.ring_in_reset)    names = {names, " ring_in_reset"};
    if (held.sample_valid     !== seen.sample_valid)     names = {names, " sample_valid"};
    if (held.write_start      !== seen.write_start)      names = {names, " write_start"};
    if (held.write_word_valid !== seen.write_word_valid) names = {names, " write_word_valid"};
    if (held.read_start       !== seen.read_start)       names = {names, " read_start"};
    if (held.read_hold        !== seen.read_hold)        names = {names, " read_hold"};
    if (held.drain_request    !== seen.drain_request)    names = {names, " drain_request"};
    if (held.out_valid        !== seen.out_valid)        names = {names, " out_valid"};
    if (held.write_free       !== seen.write_free)       names = {names, " write_free"};
    if (held.read_free        !== seen.read_free)        names = {names, " read_free"};
    if (held.write_done       !== seen.write_done)       names = {names, " write_done"};
    if (held.beat_valid       !== seen.beat_valid)       names = {names, " beat_valid"};
    if (held.drain_done       !== seen.drain_done)       names = {names, " drain_done"};
    return names;
  endfunction

  // ==========================================================================
  // Window check
  // ==========================================================================

  // The window opens at the assertion, at least 1.5 ns after an edge, and
  // closes 0.5 ns before the next one
  task automatic check_window(input string name, input crossing_t side, input crossing_t held,
                              input real phase);
    crossing_t seen;

    if (damaged_rule) begin
      @(posedge clk_core);
      #0.5;
    end else begin
      #(CORE_PERIOD - phase - 0.5);
    end
    seen = crossing();
    windows++;
    if ((seen & side) !== (held & side)) begin
      fail($sformatf("%s at phase %0.2f ns:%s changed before the next clk_core edge",
                     name, phase, changed(held & side, seen & side)));
    end
  endtask

  // Waits for a cycle in which the chosen signal is high at the given phase
  task automatic wait_trigger(input int kind, input real phase);
    bit hit;

    hit = 1'b0;
    for (int cycle = 0; cycle < TRIGGER_CYCLES && !hit; cycle++) begin
      @(posedge clk_core);
      #(phase);
      case (kind)
        0: hit = 1'b1;
        1: hit = dut.u_deinterleaver.read_hold === 1'b1;
        2: hit = dut.u_deinterleaver.write_start === 1'b1;
        3: hit = dut.u_deinterleaver.read_start === 1'b1;
        4: hit = dut.u_deinterleaver.copy_valid[2] === 1'b1;
        default: hit = dut.sample_valid === 1'b1;
      endcase
    end
    if (hit && kind != 0) triggered++;
  endtask

  task automatic wait_units_running();
    for (int cycle = 0; cycle < 5000 && dut.unit_rst_n !== '1; cycle++) @(posedge clk_core);
    if (dut.unit_rst_n !== '1) fail("units never left reset");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task automatic core_reset_event(input int index, input real phase);
    crossing_t held;
    int        asserted_at;
    int        released_at;

    wait_trigger(index % 5, phase);
    held        = crossing();
    rst_core_n  = 1'b0;
    asserted_at = core_edges;
    check_window("rst_core_n", CORE_SIDE, held, phase);

    while (dut.unit_rst_n !== '0 || out_valid !== 1'b0) begin
      if (core_edges - asserted_at >= UNIT_EDGES_LATEST) begin
        fail($sformatf("rst_core_n at phase %0.2f ns: units not in reset %0d edges later",
                       phase, core_edges - asserted_at));
        break;
      end
      @(posedge clk_core);
      #0.5;
    end
    unit_edges_most = (core_edges - asserted_at > unit_edges_most) ? core_edges - asserted_at
                                                                    : unit_edges_most;

    while (core_edges - asserted_at < CORE_RESET_CYCLES) @(posedge clk_core);
    #(phase);
    rst_core_n  = 1'b1;
    released_at = core_edges;
    wait_units_running();
    if (core_edges - released_at < release_edges_least) release_edges_least = core_edges - released_at;
    if (core_edges - released_at < 4) begin
      fail($sformatf("units left reset %0d edges after rst_core_n rose", core_edges - released_at));
    end
  endtask

  // ==========================================================================
  // ADC reset alone
  // ==========================================================================

  task automatic adc_reset_event(input real phase);
    crossing_t held;
    int        asserted_at;
    int        write_reset_at;

    wait_trigger(5, phase);
    held        = crossing();
    rst_adc_n   = 1'b0;
    asserted_at = adc_edges;
    check_window("rst_adc_n", ADC_SIDE, held, phase);

    while (dut.fifo_write_rst_n !== 1'b0) begin
      if (adc_edges - asserted_at >= WRITE_EDGES_LATEST) begin
        fail($sformatf("rst_adc_n at phase %0.2f ns: write side not in reset", phase));
        break;
      end
      @(posedge clk_adc);
      #0.5;
    end

    if (adc_edges - asserted_at > write_edges_most) write_edges_most = adc_edges - asserted_at;
    write_reset_at = core_edges;
    while (dut.fifo_read_rst_n !== 1'b0 || dut.sample_valid !== 1'b0) begin
      if (core_edges - write_reset_at >= READ_EDGES_LATEST) begin
        fail($sformatf("rst_adc_n at phase %0.2f ns: read side not in reset %0d core edges after the write side",
                       phase, core_edges - write_reset_at));
        break;
      end
      @(posedge clk_core);
      #0.5;
    end
    if (core_edges - write_reset_at > read_edges_most) read_edges_most = core_edges - write_reset_at;

    while (adc_edges - asserted_at < ADC_RESET_CYCLES) @(posedge clk_adc);
    #(ADC_PERIOD / 2.0);
    rst_adc_n = 1'b1;
    for (int cycle = 0; cycle < 200 && dut.sample_valid !== 1'b1; cycle++) @(posedge clk_core);
    if (dut.sample_valid !== 1'b1) fail("no samples after rst_adc_n rose");
  endtask

  // ==========================================================================
  // AXI reset alone
  // ==========================================================================

  // ARESETn changes within the AXI input budget after a clk_core edge, so
  // the master's outputs into the core must hold from the end of that
  // budget to the next edge.
  task automatic axi_reset_event(input int index, input real phase);
    crossing_t held;

    wait_trigger(index % 5, 0.1);
    #(phase);
    axi_aresetn = 1'b0;
    #(5.3 - phase);
    held = crossing();
    check_window("axi_aresetn", AXI_SIDE, held, 5.4);

    repeat (AXI_RESET_CYCLES - 1) @(posedge clk_core);
    @(posedge clk_core);
    #(phase);
    axi_aresetn = 1'b1;
    repeat (200) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real phase;

    damaged_rule = $test$plusargs("damaged_rule");

    // Power-up in the order of the integration notes, with run forced on
    // so that the deinterleaver and its AXI traffic start without the ring
    force dut.run = 1'b1;
    repeat (4) @(posedge clk_ring);
    @(posedge clk_core);
    #1.0;
    axi_aresetn = 1'b1;
    repeat (2) @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_units_running();
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    repeat (3000) @(posedge clk_core);

    for (int index = 0; index < EVENTS; index++) begin
      phase = 1.5 + 0.1 * ((index * 37) % 66);
      core_reset_event(index, phase);
      adc_reset_event(phase);
      if (index % 4 == 3) axi_reset_event(index, 0.5 + 0.2 * (index % 20));
    end

    $display("units in reset by core edge %0d after rst_core_n falls, out of it at edge %0d or later after it rises",
             unit_edges_most, release_edges_least);
    $display("write side in reset by ADC edge %0d after rst_adc_n falls, read side by core edge %0d after that",
             write_edges_most, read_edges_most);
    $display("%0d windows checked, %0d assertions on a chosen signal, %0d errors",
             windows, triggered, errors);
    if (errors == 0) begin
      $display("RESET ASSERTION PASS");
    end else begin
      $display("RESET ASSERTION FAIL");
    end
    $finish;
  end

endmodule
