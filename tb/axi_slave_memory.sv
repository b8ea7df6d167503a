// ----------------------------------------------------------------------------
// axi_slave_memory.sv    SDRAM model behind an AXI4 slave
// ----------------------------------------------------------------------------

module axi_slave_memory (
  input  logic        clk_core,
  input  logic        axi_aresetn,

  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // A write's latency runs from AWVALID rising to its B handshake, and a
  // read's from ARVALID rising to the handshake of its last R beat, both in
  // core cycles. Read data starts early enough for eight beats at the
  // master's slowest RREADY rate.
  localparam int READ_TAIL = 24;

  int latency_min;
  int latency_max;
  int ready_percent;
  int gap_percent;

  initial begin
    latency_min   = 4;
    latency_max   = 4;
    ready_percent = 100;
    gap_percent   = 0;
  end

  function automatic void configure(input int minimum, input int maximum, input int ready,
                                    input int gap);
    latency_min   = minimum;
    latency_max   = maximum;
    ready_percent = ready;
    gap_percent   = gap;
  endfunction

  function automatic int draw_latency();
    if (latency_max <= latency_min) begin
      return latency_min;
    end
    return latency_min + $urandom_range(latency_max - latency_min);
  endfunction

  function automatic bit draw_percent(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ==========================================================================
  // Holds
  // ==========================================================================

  // A hold stops the next write burst after the given number of beats and
  // the next read burst after the given number of R beats, so that a reset
  // can be placed at any beat. A negative count holds nothing.
  int  write_hold;
  int  read_hold;
  bit  write_held;
  bit  read_held;

  initial begin
    write_hold = -1;
    read_hold  = -1;
    write_held = 1'b0;
    read_held  = 1'b0;
  end

  function automatic void hold(input int write_beats, input int read_beats);
    write_hold = write_beats;
    read_hold  = read_beats;
    write_held = 1'b0;
    read_held  = 1'b0;
  endfunction

  function automatic void release_holds();
    write_hold = -1;
    read_hold  = -1;
    write_held = 1'b0;
    read_held  = 1'b0;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Word storage is keyed by the 8-byte beat address. A write becomes visible
  // when its response is sent, and a read takes its data at the address
  // handshake, so a read issued before the write response returns old data.
  logic [63:0] memory[bit [28:0]];

  // memory.hex of a case fills the store before traffic. It holds one
  // 64-bit word a line in hex, and an @ line gives the word address (byte
  // address / 8) of the word after it.
  function automatic int load(input string path);
    int          file;
    string       line;
    bit [28:0]   key;
    logic [31:0] address;
    logic [63:0] word;
    int          words;

    memory.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    key   = '0;
    words = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
      if (line.len() >= 1 && line[0] == "@") begin
        if ($sscanf(line, "@%h", address) != 1 || address[31:29] != 3'b000) begin
          $error("sdram: bad address line in %s: %s", path, line);
          return -1;
        end
        key = address[28:0];
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) continue;
      memory[key] = word;
      key++;
      words++;
    end
    $fclose(file);
    return words;
  endfunction

  function automatic logic [63:0] read_word(input logic [31:0] address);
    bit [28:0] key;

    key = address[31:3];
    if (memory.exists(key)) begin
      return memory[key];
    end
    return {$urandom(), $urandom()};
  endfunction

  // ==========================================================================
  // Write path
  // ==========================================================================

  typedef struct {
    logic [31:0] address;
    logic [7:0]  length;
    longint      due;
  } burst_t;

  typedef struct {
    logic [31:0] address;
    logic [63:0] data[$];
    logic [7:0]  strobe[$];
    longint      due;
  } write_t;

  burst_t write_address[$];
  write_t write_data;
  write_t write_response[$];
  int     write_beat;
  longint write_cycle;
  longint aw_rise;
  bit     aw_seen;
  longint last_write_due;
  int     writes_done;

  task automatic commit(input write_t write);
    bit [28:0]   key;
    logic [63:0] word;

    foreach (write.data[beat]) begin
      key  = write.address[31:3] + 29'(beat);
      word = read_word({key, 3'b000});
      for (int lane = 0; lane < 8; lane++) begin
        if (write.strobe[beat][lane]) begin
          word[8*lane +: 8] = write.data[beat][8*lane +: 8];
        end
      end
      memory[key] = word;
    end
  endtask

  always @(posedge clk_core or negedge axi_aresetn) begin
    if (!axi_aresetn) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bid     <= 4'h0;
      axi_bresp   <= 2'b00;
      write_address.delete();
      write_response.delete();
      write_data.data.delete();
      write_data.strobe.delete();
      write_beat     = 0;
      aw_seen        = 1'b0;
      last_write_due = 0;
    end else begin
      write_cycle = write_cycle + 1;

      // Latency counts from the cycle the address first shows
      if (axi_awvalid && !aw_seen) begin
        aw_rise = write_cycle;
        aw_seen = 1'b1;
      end
      if (axi_awvalid && axi_awready) begin
        write_address.push_back('{axi_awaddr, axi_awlen, aw_rise + longint'(draw_latency())});
        aw_seen = 1'b0;
      end

      // Beats are taken only behind an accepted address
      if (axi_wvalid && axi_wready) begin
        if (write_beat == 0) begin
          write_data.address = write_address[0].address;
        end
        write_data.data.push_back(axi_wdata);
        write_data.strobe.push_back(axi_wstrb);
        write_beat = write_beat + 1;
        if (write_hold >= 0 && write_beat == write_hold) begin
          write_held = 1'b1;
        end
        if (axi_wlast || write_beat > int'(write_address[0].length)) begin
          write_data.due = write_address[0].due;
          if (write_data.due <= write_cycle) write_data.due = write_cycle + 1;
          if (write_data.due < last_write_due) write_data.due = last_write_due;
          last_write_due = write_data.due;
          write_response.push_back(write_data);
          write_data.data.delete();
          write_data.strobe.delete();
          void'(write_address.pop_front());
          write_beat = 0;
          if (write_held) begin
            write_hold = -1;
          end
        end
      end
      if (write_hold == 0 && write_address.size() != 0) begin
        write_held = 1'b1;
      end

      // The response is sent so that its handshake lands on the due cycle
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if ((!axi_bvalid || axi_bready) && write_response.size() != 0 &&
          write_response[0].due <= write_cycle + 1) begin
        commit(write_response[0]);
        void'(write_response.pop_front());
        axi_bvalid  <= 1'b1;
        writes_done = writes_done + 1;
      end

      axi_awready <= draw_percent(ready_percent);
      axi_wready  <= write_address.size() != 0 && !write_held && draw_percent(ready_percent);
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  typedef struct {
    logic [63:0] data[$];
    longint      due;
  } read_t;

  read_t  read_queue[$];
  read_t  read_burst;
  int     read_beat;
  longint read_cycle;
  longint ar_rise;
  bit     ar_seen;
  longint last_read_due;
  int     reads_done;

  always @(posedge clk_core or negedge axi_aresetn) begin
    if (!axi_aresetn) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
      axi_rlast   <= 1'b0;
      axi_rid     <= 4'h0;
      axi_rresp   <= 2'b00;
      axi_rdata   <= 64'h0;
      read_queue.delete();
      read_beat     = 0;
      ar_seen       = 1'b0;
      last_read_due = 0;
    end else begin
      read_cycle = read_cycle + 1;

      if (axi_arvalid && !ar_seen) begin
        ar_rise = read_cycle;
        ar_seen = 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        read_burst.data.delete();
        for (int beat = 0; beat <= int'(axi_arlen); beat++) begin
          read_burst.data.push_back(read_word(axi_araddr + 32'(8 * beat)));
        end
        read_burst.due = ar_rise + longint'(draw_latency()) - longint'(READ_TAIL);
        if (read_burst.due <= read_cycle) read_burst.due = read_cycle + 1;
        if (read_burst.due < last_read_due) read_burst.due = last_read_due;
        last_read_due = read_burst.due;
        read_queue.push_back(read_burst);
        ar_seen = 1'b0;
      end

      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_rlast  <= 1'b0;
        read_beat  = read_beat + 1;
        if (read_beat == read_queue[0].data.size()) begin
          void'(read_queue.pop_front());
          read_beat  = 0;
          reads_done = reads_done + 1;
          if (read_held) begin
            read_hold = -1;
            read_held = 1'b0;
          end
        end else if (read_hold >= 0 && read_beat == read_hold) begin
          read_held = 1'b1;
        end
      end
      if (read_hold == 0 && read_queue.size() != 0 && read_beat == 0) begin
        read_held = 1'b1;
      end
      if ((!axi_rvalid || axi_rready) && read_queue.size() != 0 && !read_held &&
          read_queue[0].due <= read_cycle && !draw_percent(gap_percent)) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_queue[0].data[read_beat];
        axi_rlast  <= read_beat == read_queue[0].data.size() - 1;
      end

      axi_arready <= draw_percent(ready_percent);
    end
  end

  initial begin
    write_cycle = 0;
    read_cycle  = 0;
    writes_done = 0;
    reads_done  = 0;
    aw_seen     = 1'b0;
    ar_seen     = 1'b0;
  end

  function automatic int outstanding();
    return write_address.size() + write_response.size() + read_queue.size();
  endfunction

endmodule
