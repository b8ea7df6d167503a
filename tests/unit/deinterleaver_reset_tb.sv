// ----------------------------------------------------------------------------
// deinterleaver_reset_tb.sv    Deinterleaver bursts lost to the AXI reset
// ----------------------------------------------------------------------------

// The deinterleaver and its AXI master run against the SDRAM model with
// U = 0, B = 4 (or the BRANCHES parameter) and 400 cycles from AWVALID to
// each B response. ARESETn is pulled for 6 core cycles three times while a
// write burst waits for its response, then in two read bursts, in a copy
// into the master and, with B of 8 or more, as a written request is due to
// leave its queue. No read may address a lost burst until it is written
// again, the words of lost bursts must leave as erasures with the underrun
// flag, and every word outside the reset windows must be the one written.
// A burst written with the lost word in every beat is a lost one written
// again, and its words must still leave as erasures.
// With CLOSE_RESETS the resets come RESET_SPACING symbols apart (the unit
// tests run them at U = 8), each while a write waits except the last, in a
// copy, so each lands while the bursts lost at the one before are still
// ahead of the reads. Every
// burst acknowledged after a reset must then be read and decoded unless a
// later reset cuts its read. With RESTART_IN_RESET the symbol index jumps
// back while ARESETn is low, in the cycle of a write start, and no word of
// the new stream may leave as an erasure with the underrun flag.
// +damaged_rule expects the word one row later, which must fail.
// WITHOUT_CLOCKED_RESET builds it against a deinterleaver that has no reset
// input without the scan bypass, and WITHOUT_REPAIR against one that does
// not write lost bursts again.
module deinterleaver_reset_tb #(
  parameter int BRANCHES         = 4,
  parameter int UNIT_DELAY       = 0,
  parameter int CLOSE_RESETS     = 0,
  parameter int RESET_SPACING    = 16 * BRANCHES,
  parameter bit RESTART_IN_RESET = 1'b0,
  parameter int RESTART_JUMP     = -1000,
  parameter int RESET_CYCLES     = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          SYMBOL_CYCLES = 100;
  localparam int          SPAN          = BRANCHES * ((BRANCHES - 1) * UNIT_DELAY + 18);
  localparam int          WINDOW        = SPAN + 32;
  localparam bit          CLOSE         = CLOSE_RESETS != 0;
  localparam int          FIRST_RESET   = CLOSE || RESTART_IN_RESET ? SPAN + 150 : SPAN + 80;
  localparam int          RESET_GAP     = CLOSE ? RESET_SPACING : 200 + 16 * BRANCHES;
  localparam int          RESETS_MAX    = 7;
  localparam int          SYMBOLS       = FIRST_RESET + RESETS_MAX * RESET_GAP + SPAN + 64;
  localparam logic [31:0] BASE          = 32'h0010_0000;

  logic clk = 1'b0;

  always #4.8075 clk = ~clk;

  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic        soft_valid = 1'b0;
  logic [31:0] soft_word = '0;
  logic [23:0] soft_symbol = '0;
  logic        underrun_clear = 1'b0;
  logic        out_valid;
  logic [31:0] out_word;
  logic [23:0] out_symbol;
  logic        underrun;
  logic        axi_error;
  logic        drain_done;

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
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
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
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  deinterleaver dut (
    .clk             (clk),
    .rst_n           (rst_n),
`ifndef WITHOUT_CLOCKED_RESET
    .clocked_rst_n   (rst_n),
`endif
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .drain_request   (1'b0),
    .drain_done      (drain_done),
    .soft_valid      (soft_valid),
    .soft_word       (soft_word),
    .soft_symbol     (soft_symbol),
    .out_valid       (out_valid),
    .out_word        (out_word),
    .out_symbol      (out_symbol),
    .di_base         (BASE),
    .di_branches     (5'(BRANCHES)),
    .di_unit_delay   (13'(UNIT_DELAY)),
    .underrun        (underrun),
    .underrun_clear  (underrun_clear),
    .axi_error       (axi_error),
    .axi_error_clear (1'b0),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awlock      (axi_awlock),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awqos       (axi_awqos),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arlock      (axi_arlock),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_arqos       (axi_arqos),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  axi_slave_memory sdram (
    .clk_core    (clk),
    .axi_aresetn (axi_rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  axi_protocol_checker axi_rules (
    .clk_core    (clk),
    .axi_aresetn (axi_rst_n),
    .rst_core_n  (1'b1),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awlock  (axi_awlock),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awqos   (axi_awqos),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arlock  (axi_arlock),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arqos   (axi_arqos),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ==========================================================================
  // Reference rule
  // ==========================================================================

  bit damaged_rule;
  int errors;

  function automatic logic [31:0] word_of(input int symbol);
    return {8'hA5, 24'(symbol)};
  endfunction

  // Input symbol of the word that leaves with coded index m
  function automatic int input_symbol(input int m);
    int branch;

    branch = m % BRANCHES;
    if (damaged_rule) begin
      return m + branch * UNIT_DELAY * BRANCHES + BRANCHES;
    end
    return m + branch * UNIT_DELAY * BRANCHES;
  endfunction

  function automatic logic [31:0] burst_address(input int symbol);
    int branch;
    int group;

    branch = symbol % BRANCHES;
    group  = (symbol / BRANCHES / 16) % 8192;
    return BASE + 32'(branch * 524288 + group * 64);
  endfunction

  function automatic void fail(input string message);
    if (errors < 10) $error("%s", message);
    errors++;
  endfunction

  // ==========================================================================
  // Store traffic
  // ==========================================================================

  // A write is open from its write_start inside the deinterleaver, which the
  // master turns into AWVALID in the next cycle. Responses return in issue
  // order on the one ID, so each B handshake retires the oldest open write.
  // Every write open at the reset is lost, and so is a burst whose write
  // starts while the reset is asserted, which never shows on the bus.
  int          reset_symbols[$];
  int          release_symbols[$];
  logic [31:0] open_writes[$];
  logic [31:0] open_reads[$];
  bit          lost[logic [31:0]];
  bit          rewritten[logic [31:0]];
  bit          lost_beats[$];
  bit          beats_lost;
  int          rewrites;
  int          dropped;
  bit          read_cut[logic [31:0]];
  int          acked_after[logic [31:0]];
  int          opened_at_reset[$];
  int          started_in_reset[$];
  int          lost_reads;
  int          symbol_now;
  logic        axi_rst_seen;
  logic        first_edge;

  initial begin
    lost_reads   = 0;
    symbol_now   = 0;
    axi_rst_seen = 1'b0;
    beats_lost   = 1'b1;
    rewrites     = 0;
    dropped      = 0;
  end

  always @(posedge clk) begin
    if (axi_rst_n !== 1'b1) begin
      if (axi_rst_seen) begin
        opened_at_reset.push_back(open_writes.size());
        started_in_reset.push_back(0);
        $display("symbol %0d: reset with %0d writes open", symbol_now, open_writes.size());
      end
      foreach (open_writes[write]) begin
        lost[open_writes[write]] = 1'b1;
      end
      open_writes.delete();
      lost_beats.delete();
      beats_lost = 1'b1;
      foreach (open_reads[read]) begin
        read_cut[open_reads[read]] = 1'b1;
      end
      open_reads.delete();
      if (axi_arvalid === 1'b1) read_cut[axi_araddr] = 1'b1;
      if (dut.read_start === 1'b1) read_cut[dut.read_address] = 1'b1;
      if (dut.write_start === 1'b1 && started_in_reset.size() != 0) begin
        lost[dut.write_address] = 1'b1;
        started_in_reset[$]++;
        $display("symbol %0d: write of 0x%08h started in the reset", symbol_now,
                 dut.write_address);
      end
      axi_rst_seen = 1'b0;
    end else begin
      first_edge   = !axi_rst_seen;
      axi_rst_seen = 1'b1;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && lost.exists(axi_araddr)) begin
        fail($sformatf("symbol %0d: read of lost burst 0x%08h", symbol_now, axi_araddr));
        lost_reads++;
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        beats_lost = beats_lost && axi_wdata === 64'h8888_8888_8888_8888;
        if (axi_wlast === 1'b1) begin
          lost_beats.push_back(beats_lost);
          beats_lost = 1'b1;
        end
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && open_writes.size() != 0) begin
        if (lost_beats.size() != 0 && lost_beats[0]) begin
          if (!lost.exists(open_writes[0])) begin
            fail($sformatf("symbol %0d: lost word written to burst 0x%08h, which was not lost",
                           symbol_now, open_writes[0]));
          end
          lost.delete(open_writes[0]);
          rewritten[open_writes[0]] = 1'b1;
          rewrites++;
        end else begin
          lost.delete(open_writes[0]);
          rewritten.delete(open_writes[0]);
          if (reset_symbols.size() != 0) acked_after[open_writes[0]] = reset_symbols.size();
        end
        if (lost_beats.size() != 0) void'(lost_beats.pop_front());
        void'(open_writes.pop_front());
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        open_reads.push_back(axi_araddr);
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rlast === 1'b1 && open_reads.size() != 0) begin
        void'(open_reads.pop_front());
      end
      // A write started on the first edge after the release is lost too
      if (dut.write_start === 1'b1 && first_edge && started_in_reset.size() != 0) begin
        lost[dut.write_address] = 1'b1;
        started_in_reset[$]++;
        $display("symbol %0d: write of 0x%08h started on the first edge after the reset", symbol_now,
                 dut.write_address);
      end else if (dut.write_start === 1'b1) begin
        open_writes.push_back(dut.write_address);
      end
    end

    // A burst pushed out of the full pending queue is lost. Releases before
    // 1.5 have no such path.
`ifndef WITHOUT_REPAIR
    if (dut.head_dropped === 1'b1 && dut.head_current === 1'b1) begin
      lost[BASE + {dut.pending_branch, dut.pending_group, 6'd0}] = 1'b1;
      dropped++;
    end
`endif

    // A read request that meets a full queue is dropped
    if (dut.request_push === 1'b1 && dut.request_full === 1'b1) begin
      read_cut[BASE + {dut.branch, dut.ahead_row[16:4], 6'd0}] = 1'b1;
    end
  end

  // ==========================================================================
  // Output words
  // ==========================================================================

  int valid_words;
  int erasures;
  int lost_erasures;
  int lost_decoded;
  int acked_erased;
  int acked_decoded[logic [31:0]];
  int acked_late[logic [31:0]];
  int wrong_words;
  int last_valid;

  initial begin
    valid_words   = 0;
    erasures      = 0;
    lost_erasures = 0;
    lost_decoded  = 0;
    acked_erased  = 0;
    wrong_words   = 0;
    last_valid    = 0;
  end

  // A read due while the reset is asserted, or in the read lead after it,
  // is late, so its words leave as erasures.
  function automatic bit in_reset(input int symbol);
    if (reset_symbols.size() > release_symbols.size()) begin
      return 1'b1;
    end
    foreach (release_symbols[reset]) begin
      if (symbol >= reset_symbols[reset] && symbol <= release_symbols[reset] + 2 * BRANCHES + 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit in_reset_window(input int symbol);
    foreach (reset_symbols[reset]) begin
      if (symbol >= reset_symbols[reset] && symbol <= reset_symbols[reset] + WINDOW) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Words older than the first input after a restart leave as erasures
  // without the flag, so only the new stream is checked from then on.
  int restart_index;
  int restart_erasures;

  initial begin
    restart_index    = -1;
    restart_erasures = 0;
  end

  function automatic bit old_stream(input int source);
    return restart_index >= 0 && source < restart_index;
  endfunction

  always @(posedge clk) begin
    underrun_clear <= 1'b0;
    if (out_valid === 1'b1 && out_symbol[23] === 1'b0 && !old_stream(input_symbol(int'(out_symbol)))) begin
      int          source;
      logic [31:0] address;

      source  = input_symbol(int'(out_symbol));
      address = burst_address(source);
      if (out_word === 32'd0) begin
        if (restart_index >= 0) restart_erasures++;
        erasures++;
        if (lost.exists(address) || rewritten.exists(address)) lost_erasures++;
        if (underrun !== 1'b1) begin
          fail($sformatf("symbol %0d: erasure of index %0d without deint_underrun",
                         symbol_now, out_symbol));
        end
        if (!lost.exists(address) && !rewritten.exists(address) && !in_reset_window(symbol_now)) begin
          fail($sformatf("symbol %0d: erasure of index %0d outside a reset window",
                         symbol_now, out_symbol));
        end
        if (acked_after.exists(address) && in_reset(symbol_now)) begin
          acked_late[address] = acked_late.exists(address) ? acked_late[address] + 1 : 1;
        end else if (acked_after.exists(address) && !read_cut.exists(address)) begin
          acked_erased++;
          fail($sformatf("symbol %0d: erasure of index %0d from burst 0x%08h, acknowledged after reset %0d",
                         symbol_now, out_symbol, address, acked_after[address]));
        end
        underrun_clear <= 1'b1;
      end else if (lost.exists(address) || rewritten.exists(address)) begin
        lost_decoded++;
        fail($sformatf("symbol %0d: index %0d decoded as 0x%08h from lost burst 0x%08h",
                       symbol_now, out_symbol, out_word, address));
      end else if (out_word !== word_of(source)) begin
        wrong_words++;
        fail($sformatf("symbol %0d: index %0d is 0x%08h, expected 0x%08h", symbol_now,
                       out_symbol, out_word, word_of(source)));
      end else begin
        valid_words++;
        last_valid = int'(out_symbol);
        if (acked_after.exists(address)) begin
          acked_decoded[address] = acked_decoded.exists(address) ? acked_decoded[address] + 1 : 1;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_symbol();
    @(posedge clk);
    #1;
    soft_valid  = 1'b1;
    soft_word   = word_of(symbol_now);
    soft_symbol = 24'(symbol_now);
    @(posedge clk);
    #1;
    soft_valid = 1'b0;
    symbol_now++;
  endtask

  // Pulls ARESETn just after a core edge, while the symbols go on, once the
  // chosen burst is under way: a write waiting for its response, a read
  // that has delivered three beats, a read whose last beat the master has
  // just passed on, or a copy into the master whose write will start within
  // the reset. A request reset ends on the edge at which a read request
  // that is already written would leave the queue, which happens only when
  // the write response returns before the request is pushed (B of 8 or more).
  typedef enum {WRITE_OPEN, READ_BEATS, READ_LAST, COPY_ACTIVE, REQUEST_READY} reset_kind_t;

  reset_kind_t reset_kinds[$];
  int          push_delay;
  int          since_input;
  int          ready_at_release;

  initial begin
    push_delay       = 0;
    since_input      = 0;
    ready_at_release = 0;
  end

  // Cycles from an input word to the push of its read request
  always @(posedge clk) begin
    since_input = soft_valid === 1'b1 ? 0 : since_input + 1;
    if (dut.request_push === 1'b1 && push_delay == 0) push_delay = since_input;
  end

  task automatic wait_request_row();
    while (!(soft_valid === 1'b1 && (int'(soft_symbol) / BRANCHES) % 16 == 0
             && int'(soft_symbol) % BRANCHES == 0 && push_delay != 0)) begin
      @(posedge clk);
    end
    repeat (push_delay + 1 - RESET_CYCLES) @(posedge clk);
  endtask

  function automatic bit burst_under_way(input reset_kind_t kind);
    case (kind)
      WRITE_OPEN:    return axi_rules.w_bursts > axi_rules.b_count;
      READ_BEATS:    return axi_rules.r_beat >= 3;
      READ_LAST:     return dut.beat_valid === 1'b1 && dut.beat_last === 1'b1;
      COPY_ACTIVE:   return dut.copy_active === 1'b1 && dut.copy_count == 5'd14;
      REQUEST_READY: return 1'b1;
      default:       return 1'b0;
    endcase
  endfunction

  task automatic pulse_axi_reset(input reset_kind_t kind, input int delay);
    int waited;

    repeat (delay) @(posedge clk);
    if (kind == REQUEST_READY) wait_request_row();
    waited = 0;
    while (!burst_under_way(kind)) begin
      @(posedge clk);
      waited++;
      if (waited == 32 * BRANCHES * SYMBOL_CYCLES) begin
        fail($sformatf("symbol %0d: no %s for the reset", symbol_now, kind.name()));
        return;
      end
    end
    #1;
    reset_symbols.push_back(symbol_now);
    reset_kinds.push_back(kind);
    axi_rst_n = 1'b0;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    #1;
    if (dut.request_empty === 1'b0 && dut.request_written === 1'b1) ready_at_release++;
    @(posedge clk);
    #1;
    axi_rst_n = 1'b1;
    release_symbols.push_back(symbol_now);
  endtask

  bit resets_done;

  initial begin
    reset_kind_t kinds[$];

    damaged_rule = $test$plusargs("damaged_rule");
    errors       = 0;
    resets_done  = 1'b0;
    if (CLOSE) begin
      repeat (CLOSE_RESETS - 1) kinds.push_back(WRITE_OPEN);
      kinds.push_back(COPY_ACTIVE);
    end else begin
      kinds = '{WRITE_OPEN, WRITE_OPEN, WRITE_OPEN, READ_BEATS, READ_LAST, COPY_ACTIVE};
      if (BRANCHES >= 8) kinds.push_back(REQUEST_READY);
    end
    #1;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    sdram.configure(400, 400, 100, 0);

    repeat (5) @(posedge clk);
    #1;
    axi_rst_n = 1'b1;
    rst_n     = 1'b1;
    axi_rules.addresses_allowed = 1'b1;
    axi_rules.checking          = 1'b1;

    if (RESTART_IN_RESET) begin
      run_restart();
    end else begin
      // Traffic goes on for a span after the last reset, however late the
      // resets found their bursts.
      fork
        begin
          while (symbol_now < SYMBOLS || !resets_done
                 || (reset_symbols.size() != 0 && symbol_now < reset_symbols[$] + SPAN + 64)) begin
            send_symbol();
            repeat (SYMBOL_CYCLES - 2) @(posedge clk);
          end
        end
        begin
          foreach (kinds[reset]) begin
            while (symbol_now < FIRST_RESET + RESET_GAP * reset) @(posedge clk);
            while (CLOSE && reset != 0 && symbol_now < reset_symbols[$] + RESET_GAP) @(posedge clk);
            pulse_axi_reset(kinds[reset], CLOSE ? 0 : 40 + 130 * reset);
          end
          resets_done = 1'b1;
        end
      join
      repeat (2 * SYMBOL_CYCLES) @(posedge clk);
      check_resets(kinds);
    end

    if (axi_rules.errors != 0) begin
      fail($sformatf("%0d AXI rule errors", axi_rules.errors));
    end

    $display("%0d valid words, %0d erasures, %0d from %0d lost bursts, %0d written again, %0d pushed out",
             valid_words, erasures, lost_erasures, lost.size() + rewritten.size(), rewrites, dropped);
    $display("%0d reads of lost bursts, %0d words decoded from lost bursts, %0d other wrong words",
             lost_reads, lost_decoded, wrong_words);
    $display("%0d erasures from bursts acknowledged after a reset", acked_erased);
    if (errors == 0) begin
      $display("DEINTERLEAVER RESET PASS");
    end else begin
      $display("DEINTERLEAVER RESET FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // ==========================================================================
  // Checks after the resets
  // ==========================================================================

  task automatic check_resets(input reset_kind_t kinds[$]);
    // Every reset met its burst
    if (reset_kinds.size() != kinds.size() || opened_at_reset.size() != kinds.size()) begin
      fail($sformatf("%0d resets made, %0d seen", reset_kinds.size(), opened_at_reset.size()));
    end else begin
      foreach (reset_kinds[reset]) begin
        if (reset_kinds[reset] == WRITE_OPEN && opened_at_reset[reset] == 0) begin
          fail($sformatf("reset %0d met no open write", reset));
        end
        if (reset_kinds[reset] == COPY_ACTIVE && started_in_reset[reset] == 0) begin
          fail($sformatf("reset %0d met no write start", reset));
        end
        if (reset_kinds[reset] == REQUEST_READY && ready_at_release == 0) begin
          fail($sformatf("reset %0d met no written request at its last edge", reset));
        end
      end
    end

    // Lost words, later words and the bus
    if (lost_erasures < 16 * (lost.size() + rewritten.size())) begin
      fail($sformatf("%0d erasures from %0d lost bursts", lost_erasures,
                     lost.size() + rewritten.size()));
    end
    if (last_valid < symbol_now - SPAN - 4) begin
      fail($sformatf("last valid word has index %0d", last_valid));
    end

    // Bursts acknowledged between two resets, all decoded
    if (CLOSE) begin
      int between;
      int decoded;
      int late;

      between = 0;
      foreach (acked_after[address]) begin
        if (acked_after[address] < kinds.size()) begin
          between++;
          decoded = acked_decoded.exists(address) ? acked_decoded[address] : 0;
          late    = acked_late.exists(address) ? acked_late[address] : 0;
          if (read_cut.exists(address)) begin
            // Short resets land only while writes are open or in a copy
            if (RESET_CYCLES <= 6) fail($sformatf("read of burst 0x%08h cut by a reset", address));
          end else if (decoded + late != 16) begin
            fail($sformatf("burst 0x%08h acknowledged between the resets: %0d of 16 words decoded, %0d due in a reset",
                           address, decoded, late));
          end
        end
      end
      $display("%0d bursts acknowledged between the resets", between);
      if (between < 2) fail($sformatf("%0d bursts acknowledged between the resets", between));
    end
  endtask

  // ==========================================================================
  // Restart while the AXI reset is asserted
  // ==========================================================================

  // The write of the old stream that starts in the restart cycle is lost to
  // the reset, and must not mark the new stream's requests as lost.
  task automatic run_restart();
    int waited;
    int words_before;

    while (symbol_now < FIRST_RESET || symbol_now % (16 * BRANCHES) != 15 * BRANCHES) begin
      send_symbol();
      repeat (SYMBOL_CYCLES - 2) @(posedge clk);
    end
    send_symbol();
    axi_rst_n = 1'b0;

    // Two edges before the write start
    waited = 0;
    while (!(dut.copy_valid[1] === 1'b1 && dut.copy_index[1] == 4'd15) && waited < 200) begin
      @(posedge clk);
      #1;
      waited++;
    end
    @(posedge clk);
    @(posedge clk);
    #1;
    if (dut.write_start !== 1'b1) fail("no write start in the restart cycle");

    symbol_now    = symbol_now + RESTART_JUMP;
    restart_index = symbol_now;
    words_before  = valid_words;
    $display("symbol %0d: restart in the AXI reset, in the cycle of a write start", symbol_now);
    soft_valid  = 1'b1;
    soft_word   = word_of(symbol_now);
    soft_symbol = 24'(symbol_now);
    @(posedge clk);
    #1;
    soft_valid = 1'b0;
    symbol_now++;
    repeat (10) @(posedge clk);
    #1;
    axi_rst_n = 1'b1;
    repeat (SYMBOL_CYCLES - 14) @(posedge clk);

    for (int symbol = 0; symbol < 4 * SPAN; symbol++) begin
      send_symbol();
      repeat (SYMBOL_CYCLES - 2) @(posedge clk);
    end
    repeat (2 * SYMBOL_CYCLES) @(posedge clk);

    $display("%0d erasures in the new stream, %0d words decoded", restart_erasures,
             valid_words - words_before);
    if (restart_erasures != 0) fail($sformatf("%0d erasures in the new stream", restart_erasures));
    if (valid_words - words_before < 2 * SPAN) begin
      fail($sformatf("%0d words of the new stream decoded", valid_words - words_before));
    end
  endtask

endmodule
