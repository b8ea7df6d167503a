// ----------------------------------------------------------------------------
// demod_tb.sv    Self-checking testbench of the demodulator
// ----------------------------------------------------------------------------

module demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Block constants
  // ==========================================================================

  localparam real         ADC_PERIOD_NS  = 30.517;
  localparam real         RING_PERIOD_NS = 40.0;
  localparam real         CORE_PERIOD_NS = 9.615;
  localparam logic [3:0]  NODE           = 4'h5;
  localparam int          FINGERS        = 5;

  localparam logic [9:0]  ID_ADDRESS        = 10'h000;
  localparam logic [9:0]  CONTROL_ADDRESS   = 10'h001;
  localparam logic [9:0]  STATUS_ADDRESS    = 10'h002;
  localparam logic [9:0]  CHIP_CYCLES_ADDRESS = 10'h003;
  localparam logic [9:0]  SYMBOL_ADDRESS    = 10'h004;
  localparam logic [9:0]  ALIGN_ADDRESS     = 10'h005;
  localparam logic [9:0]  TIMING_ADDRESS    = 10'h006;
  localparam logic [9:0]  DI_BASE_ADDRESS   = 10'h018;
  localparam logic [9:0]  DI_SHAPE_ADDRESS  = 10'h019;
  localparam logic [9:0]  FRAME_ADDRESS     = 10'h020;
  localparam logic [31:0] ID_VALUE          = 32'h444D_0001;

  localparam int F_CONTROL      = 0;
  localparam int F_DELAY        = 1;
  localparam int F_CODES        = 2;
  localparam int F_GAINS        = 3;
  localparam int F_STATUS       = 8;
  localparam int F_PILOT_ENERGY = 10;

  localparam logic [15:0] STATUS_CORE_RESET = 16'h0001;
  localparam logic [15:0] STATUS_FORMAT     = 16'h0002;

  // ==========================================================================
  // Block ports
  // ==========================================================================

  logic        clk_core;
  logic        clk_adc;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_adc_n;
  logic        rst_ring_n;
  logic        axi_aresetn;

  logic [7:0]  adc_i;
  logic [7:0]  adc_q;

  logic [7:0]  out_data;
  logic [1:0]  out_channel;
  logic        out_frame;
  logic        out_valid;
  logic        out_ready;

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

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  // Driven by the chains stitched in layout, so the scan shift simulation
  // judges it and this bench leaves it open
  logic [15:0] scan_out;

  demod dut (
    .clk_core       (clk_core),
    .clk_adc        (clk_adc),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_adc_n      (rst_adc_n),
    .rst_ring_n     (rst_ring_n),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_frame      (out_frame),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .axi_aresetn    (axi_aresetn),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awlock     (axi_awlock),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_awqos      (axi_awqos),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arlock     (axi_arlock),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_arqos      (axi_arqos),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  longint core_cycle;

  adc_driver adc (
    .clk_adc    (clk_adc),
    .core_cycle (core_cycle),
    .adc_i      (adc_i),
    .adc_q      (adc_q)
  );

  ring_master #(
    .NODE (NODE)
  ) ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  axi_slave_memory sdram (
    .clk_core    (clk_core),
    .axi_aresetn (axi_aresetn),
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
    .clk_core    (clk_core),
    .axi_aresetn (axi_aresetn),
    .rst_core_n  (rst_core_n),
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

  output_checker bytes (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .core_cycle  (core_cycle),
    .out_data    (out_data),
    .out_channel (out_channel),
    .out_frame   (out_frame),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );


  // ==========================================================================
  // Run settings
  // ==========================================================================

  typedef logic [15:0] word_queue_t[$];

  string test_name;
  string case_name;
  string case_root;
  string case_folder;
  string case_text;
  string dr1_sign;
  real   core_period_ns;
  real   adc_period_ns;
  real   ppm_offset;
  real   core_mhz;
  string latency_mode;
  int    seed;
  int    watchdog_us;
  int    write_stall_symbols;
  int    errors;
  int    settle_checks;
  int    refused_after_ring_reset;
  bit    case_given;

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("dr1_sign=%s", dr1_sign)) dr1_sign = "fast";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = CORE_PERIOD_NS;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 0;
    if (!$value$plusargs("write_stall_symbols=%d", write_stall_symbols)) write_stall_symbols = 0;
    case_given = $value$plusargs("case=%s", case_name);
    if (!case_given) begin
      case (test_name)
        "dr1_offset":     case_name = (dr1_sign == "slow" || dr1_sign == "minus") ? "dr1_slow" : "dr1_fast";
        "resets":         case_name = "workload";
        "dr5_axi_reset":  case_name = "workload";
        "dr6_ring_reset": case_name = "workload";
        default:          case_name = test_name;
      endcase
    end
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed at absolute times so that rounding to the time
  // precision never accumulates into a drift between the clocks.
  bit clocks_ready;

  // The falling edges of clk_adc and clk_ring are moved onto the nearest
  // clk_core edge, so that they cost no time step of their own. Neither
  // domain uses its falling edge, and each still falls at least 10 ns from a
  // rising edge.
  function automatic real core_edge_near(input real instant);
    longint half_periods;

    half_periods = longint'($floor(instant / (core_period_ns / 2.0) + 0.5));
    return half_periods * core_period_ns / 2.0;
  endfunction

  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    for (longint edge_count = 1; ; edge_count++) begin
      #(edge_count * core_period_ns / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Held low, the ADC clock lets samples in one at a time
  bit adc_held;

  initial begin
    clk_adc  = 1'b0;
    adc_held = 1'b0;
    wait (clocks_ready);
    for (longint edge_count = 1; ; edge_count++) begin
      if (edge_count % 2 == 1) #(edge_count * adc_period_ns / 2.0 - $realtime);
      else #(core_edge_near(edge_count * adc_period_ns / 2.0) - $realtime);
      if (clk_adc || !adc_held) clk_adc = ~clk_adc;
    end
  end

  // The ring clock is held low while a stream runs with no ring access
  // left to make. A clock edge costs simulation time in every domain, and
  // the ring domain has nothing to do then.
  bit ring_quiet;

  initial begin
    clk_ring   = 1'b0;
    ring_quiet = 1'b0;
    wait (clocks_ready);
    for (longint edge_count = 1; ; edge_count++) begin
      if (edge_count % 2 == 1) #(edge_count * RING_PERIOD_NS / 2.0 - $realtime);
      else #(core_edge_near(edge_count * RING_PERIOD_NS / 2.0) - $realtime);
      if (clk_ring || !ring_quiet) clk_ring = ~clk_ring;
    end
  end

  initial begin
    core_cycle = 0;
  end

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  typedef struct {
    int          sample;
    logic [9:0]  address;
    logic [31:0] data;
  } register_write_t;

  register_write_t setup_writes[$];
  register_write_t timed_writes[$];
  int              byte_reference[$];
  int              byte_fraction[$];
  int              sample_total;
  int              expected_total;
  int              preloaded_words;

  function automatic bit comment_line(input string line);
    return line.len() < 2 || line.substr(0, 1) == "//";
  endfunction

  // registers.txt holds "ADDR DATA" in hex, written before traffic
  function automatic int load_setup(input string path);
    int              file;
    string           line;
    register_write_t entry;
    int              address;
    int              data;

    setup_writes.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_line(line)) continue;
      if ($sscanf(line, "%h %h", address, data) != 2) continue;
      entry.sample  = -1;
      entry.address = 10'(address);
      entry.data    = 32'(data);
      setup_writes.push_back(entry);
    end
    $fclose(file);
    return setup_writes.size();
  endfunction

  // writes.txt holds "SAMPLE ADDR DATA", the sample in decimal, for writes
  // issued once that sample has been taken
  function automatic int load_timed(input string path);
    int              file;
    string           line;
    register_write_t entry;
    int              sample;
    int              address;
    int              data;

    timed_writes.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d %h %h", sample, address, data) != 3) continue;
      entry.sample  = sample;
      entry.address = 10'(address);
      entry.data    = 32'(data);
      timed_writes.push_back(entry);
    end
    $fclose(file);
    return timed_writes.size();
  endfunction

  // delay.txt gives the reference instant of each expected byte as a whole
  // sample and a fraction in units of 2^-16 sample. Cases generated before
  // the fraction was added hold the whole sample alone, which is read as
  // fraction 0.
  localparam real FRACTION_UNIT = 65536.0;

  function automatic int load_references(input string path);
    int    file;
    string line;
    int    sample;
    int    fraction;

    byte_reference.delete();
    byte_fraction.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d", sample) != 1) continue;
      if ($sscanf(line, "%d %d", sample, fraction) != 2) fraction = 0;
      if (fraction < 0 || fraction >= int'(FRACTION_UNIT)) begin
        fail($sformatf("fraction %0d out of range in %s", fraction, path));
        fraction = 0;
      end
      byte_reference.push_back(sample);
      byte_fraction.push_back(fraction);
    end
    $fclose(file);
    return byte_reference.size();
  endfunction

  function automatic string read_text(input string path);
    int    file;
    string line;
    string text;

    text = "";
    file = $fopen(path, "r");
    if (file == 0) begin
      return "";
    end
    while ($fgets(line, file) != 0) begin
      text = {text, line};
    end
    $fclose(file);
    return text;
  endfunction

  // Text after "key": in the case notes, or empty when absent
  function automatic string case_value(input string key);
    string quoted;
    string rest;
    int    stop;

    quoted = {"\"", key, "\""};
    for (int position = 0; position + quoted.len() <= case_text.len(); position++) begin
      if (case_text.substr(position, position + quoted.len() - 1) == quoted) begin
        rest = case_text.substr(position + quoted.len(), case_text.len() - 1);
        while (rest.len() != 0 && (rest[0] == ":" || rest[0] == " " || rest[0] == "\"")) begin
          rest = rest.substr(1, rest.len() - 1);
        end
        stop = 0;
        while (stop < rest.len() && rest[stop] != "," && rest[stop] != "\"" &&
               rest[stop] != "\n" && rest[stop] != "}") begin
          stop++;
        end
        return stop == 0 ? "" : rest.substr(0, stop - 1);
      end
    end
    return "";
  endfunction

  function automatic real case_number(input string key, input real default_value);
    string text;
    real   value;

    text = case_value(key);
    if (text.len() != 0 && $sscanf(text, "%f", value) == 1) begin
      return value;
    end
    return default_value;
  endfunction

  task automatic load_case();
    case_folder = {case_root, "/", case_name};
    case_text   = read_text({case_folder, "/case.json"});
    sample_total   = adc.load({case_folder, "/adc.hex"});
    expected_total = bytes.load({case_folder, "/expected.txt"});
    if (case_text.len() == 0 || load_setup({case_folder, "/registers.txt"}) <= 0 ||
        sample_total <= 0 || expected_total < 2) begin
      $error("%s: case folder %s is missing or incomplete", test_name, case_folder);
      $display("BENCH FAIL");
      $finish;
    end
    void'(load_timed({case_folder, "/writes.txt"}));
    preloaded_words = sdram.load({case_folder, "/memory.hex"});
    if (load_references({case_folder, "/delay.txt"}) != expected_total) begin
      byte_reference.delete();
      byte_fraction.delete();
    end

    ppm_offset   = case_number("ppm", 0.0);
    core_mhz     = case_number("clk_core_mhz", 104.0);
    latency_mode = case_value("axi_latency");
    $display("%s: case %s, %0d samples, %0d bytes, %0d setup writes, %0d timed writes, %0.1f ppm, AXI %s, %0d words in store",
             test_name, case_name, sample_total, expected_total, setup_writes.size(),
             timed_writes.size(), ppm_offset, latency_mode, preloaded_words);
  endtask

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(input string message);
    $error("%s: %s", test_name, message);
    errors = errors + 1;
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Mask of the bits that an RW register keeps, zero for other registers
  function automatic logic [31:0] readback_mask(input logic [9:0] address);
    if (int'(address) >= 'h100 && int'(address) < 'h100 + 16 * FINGERS) begin
      case (int'(address[3:0]))
        F_CONTROL: return 32'h0000_0001;
        F_CODES:   return 32'h3F3F_3F3F;
        F_GAINS:   return 32'h0000_FFFF;
        default:   return 32'h0000_0000;
      endcase
    end
    case (address)
      10'h001: return 32'h0000_0001;
      10'h006: return 32'h0000_0F0F;
      10'h008: return 32'h0000_7FFF;
      10'h009: return 32'h0000_7FFF;
      10'h00A: return 32'h0000_7FFF;
      10'h00B: return 32'h0000_7FFF;
      10'h00C: return 32'h0000_0FFF;
      10'h010: return 32'h0000_1F1F;
      10'h011: return 32'h0000_FFFF;
      10'h018: return 32'hFFFF_FFC0;
      10'h019: return 32'h001F_FF1F;
      10'h020: return 32'h0000_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Reset value of every register that reads a fixed value after reset
  function automatic logic [31:0] reset_value(input logic [9:0] address);
    if (int'(address) >= 'h100 && int'(address) < 'h100 + 16 * FINGERS) begin
      case (int'(address[3:0]))
        F_DELAY: return 32'h0000_0800;
        F_CODES: return 32'h0403_0201;
        F_GAINS: return 32'h0000_3395;
        default: return 32'h0000_0000;
      endcase
    end
    case (address)
      10'h000: return ID_VALUE;
      10'h004: return 32'h00FF_FFFF;
      10'h006: return 32'h0000_0F00;
      10'h008: return 32'h0000_0003;
      10'h009: return 32'h0000_0011;
      10'h00A: return 32'h0000_0001;
      10'h00B: return 32'h0000_7FFF;
      10'h00C: return 32'h0000_0800;
      10'h010: return 32'h0000_080A;
      10'h011: return 32'h0000_0040;
      10'h019: return 32'h0000_0104;
      10'h020: return 32'h0000_00BC;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic write_register(input logic [9:0] address, input logic [31:0] data);
    logic [15:0] status;

    if (address == CONTROL_ADDRESS && data[0]) axi_rules.addresses_allowed = 1'b1;
    ring.write_register(address, data, status);
    if (status !== 16'h0000) fail($sformatf("write of 0x%03h answered 0x%04h", address, status));
  endtask

  task automatic read_register(input logic [9:0] address, output logic [31:0] data);
    logic [15:0] status;

    ring.read_register(address, data, status);
    if (status !== 16'h0000) fail($sformatf("read of 0x%03h answered 0x%04h", address, status));
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, value, mask));
    end
  endtask

  task automatic program_setup();
    logic [31:0] mask;

    foreach (setup_writes[index]) begin
      write_register(setup_writes[index].address, setup_writes[index].data);
    end

    // RW registers read back what was written
    foreach (setup_writes[index]) begin
      mask = readback_mask(setup_writes[index].address);
      if (mask != 0) begin
        expect_register(setup_writes[index].address, mask, setup_writes[index].data);
      end
    end
  endtask

  // Every register at its reset value, read while no sample flows
  task automatic check_reset_values();
    logic [9:0] address;

    for (int index = 0; index < 'h22; index++) begin
      address = 10'(index);
      expect_register(address, 32'hFFFF_FFFF, reset_value(address));
    end
    for (int finger = 0; finger <= FINGERS; finger++) begin
      for (int offset = 0; offset < 16; offset++) begin
        if (offset > F_GAINS && offset < F_STATUS && finger < FINGERS) continue;
        if (offset > F_PILOT_ENERGY && finger < FINGERS) continue;
        address = 10'('h100 + 16 * finger + offset);
        expect_register(address, 32'hFFFF_FFFF, reset_value(address));
      end
    end
    expect_register(10'h3FF, 32'hFFFF_FFFF, 32'h0);
  endtask

  // RW registers after a core reset, read while samples may still flow
  task automatic check_rw_reset_values();
    logic [9:0] address;

    for (int index = 0; index < 'h21; index++) begin
      address = 10'(index);
      if (readback_mask(address) != 0) begin
        expect_register(address, 32'hFFFF_FFFF, reset_value(address));
      end
    end
    for (int finger = 0; finger < FINGERS; finger++) begin
      expect_register(10'('h100 + 16 * finger + F_CONTROL), 32'hFFFF_FFFF, 32'h0);
      expect_register(10'('h100 + 16 * finger + F_CODES), 32'hFFFF_FFFF, 32'h0403_0201);
      expect_register(10'('h100 + 16 * finger + F_GAINS), 32'hFFFF_FFFF, 32'h0000_3395);
    end
  endtask

  // Register rules that need no traffic: RO and unlisted addresses ignore
  // writes, WO reads 0, and unlisted bits read 0
  task automatic check_register_rules();
    write_register(ID_ADDRESS, 32'h1234_5678);
    expect_register(ID_ADDRESS, 32'hFFFF_FFFF, ID_VALUE);
    write_register(10'h00D, 32'hFFFF_FFFF);
    expect_register(10'h00D, 32'hFFFF_FFFF, 32'h0);
    write_register(10'h104, 32'hFFFF_FFFF);
    expect_register(10'h104, 32'hFFFF_FFFF, 32'h0);
    write_register(10'h011, 32'hFFFF_A5C3);
    expect_register(10'h011, 32'hFFFF_FFFF, 32'h0000_A5C3);
    write_register(10'h011, reset_value(10'h011));
    write_register(10'h018, 32'hFFFF_FFFF);
    expect_register(10'h018, 32'hFFFF_FFFF, 32'hFFFF_FFC0);
    write_register(10'h018, 32'h0);
    write_register(10'h019, 32'hFFFF_FFFF);
    expect_register(10'h019, 32'hFFFF_FFFF, 32'h001F_FF1F);
    write_register(10'h019, reset_value(10'h019));
    write_register(10'h100 + 10'(F_CODES), 32'hFFFF_FFFF);
    expect_register(10'h100 + 10'(F_CODES), 32'hFFFF_FFFF, 32'h3F3F_3F3F);
    write_register(10'h100 + 10'(F_CODES), reset_value(10'h100 + 10'(F_CODES)));
    write_register(10'(FINGERS * 16 + 'h100), 32'hFFFF_FFFF);
    expect_register(10'(FINGERS * 16 + 'h100), 32'hFFFF_FFFF, 32'h0);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 32'h0);
    write_register(ALIGN_ADDRESS, 32'h0000_0000);
    expect_register(ALIGN_ADDRESS, 32'hFFFF_FFFF, 32'h0);
  endtask

  // Forwarding and malformed packets
  task automatic check_ring_packets();
    word_queue_t words;
    logic [15:0] status;
    int          length;
    bit          timed_out;

    words = {ring.header(2'b01, 4'h3, 10'h011), 16'hDEAD, 16'hBEEF};
    ring.check_forward(words);
    words = {ring.header(2'b11, NODE, 10'h001), 16'h0000};
    ring.check_forward(words);
    words = {ring.header(2'b10, 4'hA, 10'h000)};
    ring.check_forward(words);

    words = {ring.header(2'b00, NODE, 10'h011)};
    ring.send_raw(words, status, length);
    if (status !== STATUS_FORMAT || length != 2) fail($sformatf("reserved command answered 0x%04h", status));
    words = {ring.header(2'b10, NODE, 10'h011), 16'h0000};
    ring.send_raw(words, status, length);
    if (status !== STATUS_FORMAT || length != 2) fail($sformatf("long read answered 0x%04h", status));
    words = {ring.header(2'b01, NODE, 10'h011), 16'h0000};
    ring.send_raw(words, status, length);
    if (status !== STATUS_FORMAT || length != 2) fail($sformatf("short write answered 0x%04h", status));
    words = {ring.header(2'b01, NODE, 10'h011), 16'h0000, 16'h1111, 16'h2222};
    ring.send_raw(words, status, length);
    if (status !== STATUS_FORMAT || length != 2) fail($sformatf("long write answered 0x%04h", status));
    expect_register(10'h011, 32'hFFFF_FFFF, reset_value(10'h011));

    // A request sent while the node is busy is dropped without an answer
    words = {ring.header(2'b10, NODE, ID_ADDRESS)};
    ring.send(words);
    words = {ring.header(2'b01, NODE, 10'h011), 16'h0000, 16'h1234};
    ring.send(words);
    ring.await_response(ID_ADDRESS, words, timed_out);
    if (timed_out || words.size() != 3 || {words[1], words[2]} !== ID_VALUE) begin
      fail("read answered wrongly when a second request followed it");
    end
    wait_ring(60);
    if (ring.received.size() != 0) fail("a request sent while the node was busy was answered");
    ring.flush();
    expect_register(10'h011, 32'hFFFF_FFFF, reset_value(10'h011));
  endtask

  // Timed writes go out in order, each once its sample has been taken. A
  // finger that is switched on, or given a new delay while on, restarts at
  // its next symbol strobe and reports settled 0 for 1 + 2^pilot_filter_shift
  // symbols, so its status is read 192 samples after the write when no other
  // write is due before then.
  localparam int SETTLE_CHECK_SAMPLES = 192;

  task automatic issue_timed_writes();
    bit          enabled[FINGERS];
    logic [11:0] delay[FINGERS];
    int          finger;
    bit          changed;
    logic [9:0]  address;
    int          sample;

    foreach (enabled[index]) begin
      enabled[index] = setup_value(10'('h100 + 16 * index + F_CONTROL)) != 0;
      delay[index]   = 12'(setup_value(10'('h100 + 16 * index + F_DELAY)));
    end
    foreach (timed_writes[index]) begin
      sample  = timed_writes[index].sample;
      address = timed_writes[index].address;
      adc.wait_sample(sample);
      write_register(address, timed_writes[index].data);
      if (address[9:8] != 2'b01) continue;
      finger  = int'(address[7:4]);
      changed = 1'b0;
      if (finger >= FINGERS) continue;
      if (int'(address[3:0]) == F_CONTROL) begin
        changed = timed_writes[index].data[0] && !enabled[finger];
        enabled[finger] = timed_writes[index].data[0];
      end else if (int'(address[3:0]) == F_DELAY) begin
        changed = enabled[finger] && timed_writes[index].data[11:0] != delay[finger];
        delay[finger] = timed_writes[index].data[11:0];
      end
      if (changed && (index + 1 == timed_writes.size() ||
                      timed_writes[index + 1].sample > sample + 2 * SETTLE_CHECK_SAMPLES)) begin
        adc.wait_sample(sample + SETTLE_CHECK_SAMPLES);
        expect_register(10'('h100 + 16 * finger + F_STATUS), 32'h4, 32'h0);
        settle_checks++;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Minimum lengths at the pins, in cycles of each reset's own clock
  localparam int RESET_MIN_CYCLES      = 3;
  localparam int CORE_RESET_MIN_CYCLES = 13;

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge clk_adc);
  endtask

  // Each reset is asserted between edges and held over the given number of
  // rising edges of its own clock
  task automatic pulse_ring_reset(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  task automatic pulse_adc_reset(input int cycles);
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    repeat (cycles) @(posedge clk_adc);
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
  endtask

  task automatic assert_core_reset();
    axi_rules.addresses_allowed = 1'b0;
    rst_core_n = 1'b0;
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    assert_core_reset();
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // ARESETn is released just after a core edge, as the SDRAM controller does
  task automatic pulse_axi_reset(input int cycles);
    @(negedge clk_core);
    axi_aresetn = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns / 4.0);
    axi_aresetn = 1'b1;
  endtask

  task automatic power_up();
    rst_core_n  = 1'b0;
    rst_adc_n   = 1'b0;
    rst_ring_n  = 1'b0;
    axi_aresetn = 1'b0;
    out_ready   = 1'b1;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 16'h0000;
    axi_rules.addresses_allowed = 1'b0;

    wait_ring(4);
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    axi_aresetn = 1'b1;
    wait_core(2);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    wait_ring(2);
    enable_checks();
  endtask

  task automatic enable_checks();
    ring.checking      = 1'b1;
    axi_rules.checking = 1'b1;
    bytes.checking     = 1'b1;
  endtask

  // The core answers with core_reset status until its reset and the drain
  // are over; the first access is sent in the first ring cycle
  task automatic wait_core_ready();
    logic [31:0] data;
    logic [15:0] status;

    for (int attempt = 0; attempt < 100; attempt++) begin
      ring.read_register(ID_ADDRESS, data, status);
      if (status === 16'h0000) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
        return;
      end
      if (status !== STATUS_CORE_RESET) fail($sformatf("ID read answered 0x%04h", status));
      wait_ring(4);
    end
    fail("core never left reset");
  endtask

  // Sample 0 is the one at the third rising clk_adc edge after the release
  task automatic start_samples();
    adc.random_samples = 1'b0;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    adc.start(0, 3);
  endtask

  // ==========================================================================
  // Output pacing
  // ==========================================================================

  // Short stalls never fill the output FIFO, because a group of four bytes
  // comes once every eight symbols.
  bit stalls_enabled;

  initial begin
    stalls_enabled = 1'b0;
    forever begin
      wait (stalls_enabled);
      @(negedge clk_core);
      if (stalls_enabled && $urandom_range(999) < 2) begin
        out_ready = 1'b0;
        repeat ($urandom_range(40, 1)) @(negedge clk_core);
        out_ready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_ns;

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    $error("%s: watchdog after %0.0f ns, %0d of %0d bytes checked, %0d skipped",
           test_name, watchdog_ns, bytes.checked, expected_total, bytes.skipped);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Measurements
  // ==========================================================================

  // Per-channel delay of every compared byte from its reference instant, in
  // core cycles. The instant lies a fraction of an ADC period after the
  // capture edge of its whole sample, and it is counted in core cycles the
  // way the capture edge itself is. The four bytes of a group leave on
  // successive cycles, so the spread is taken per channel.
  longint delay_lowest[4];
  longint delay_highest[4];

  function automatic longint reference_cycle(input int line);
    longint edge_cycle;
    real    edge_time;
    real    instant;

    edge_cycle = adc.cycle_of(byte_reference[line]);
    edge_time  = adc.time_of(byte_reference[line]);
    if (edge_cycle < 0 || edge_time < 0.0) return -1;
    instant = edge_time + byte_fraction[line] / FRACTION_UNIT * adc_period_ns;
    return edge_cycle + longint'($floor(instant / core_period_ns)) -
           longint'($floor(edge_time / core_period_ns));
  endfunction

  function automatic int delay_spread_cycles();
    longint delay;
    bit     seen[4];
    int     channel;
    int     spread;
    longint reference;

    spread = 0;
    foreach (seen[index]) begin
      seen[index] = 1'b0;
    end
    foreach (bytes.accept_cycle[line]) begin
      if (line >= byte_reference.size() || bytes.accept_cycle[line] < 0) continue;
      reference = reference_cycle(line);
      if (reference < 0) continue;
      delay   = bytes.accept_cycle[line] - reference;
      channel = int'(bytes.expected[line].channel);
      if (!seen[channel]) begin
        delay_lowest[channel]  = delay;
        delay_highest[channel] = delay;
        seen[channel]          = 1'b1;
      end
      if (delay < delay_lowest[channel]) delay_lowest[channel] = delay;
      if (delay > delay_highest[channel]) delay_highest[channel] = delay;
    end
    foreach (seen[index]) begin
      if (seen[index] && int'(delay_highest[index] - delay_lowest[index]) > spread) begin
        spread = int'(delay_highest[index] - delay_lowest[index]);
      end
    end
    return spread;
  endfunction

  // Section 4.1 of the specification gives the delay of channel c as
  // 128 (129 + 18 B) nominal sample periods plus d_ref + 8 ADC periods plus
  // 280.5 + 110 c cycles for channels 0 and 1, and one symbol later plus
  // 60.5 + 110 (c - 2) cycles for channels 2 and 3. The transmitter keeps
  // the nominal rate, so only d_ref + 8 scale with a clk_adc offset. Both
  // instants are counted in whole cycles, which gives the whole value below
  // or above the formula's, and the release position may sit up to 1/8
  // sample either side of the reference path.
  localparam real RELEASE_TOLERANCE_SAMPLES = 0.125;

  function automatic void check_delay_formula();
    int     branches;
    int     reference_finger;
    int     reference_delay;
    int     symbols;
    real    cycles;
    real    predicted;
    real    tolerance;
    longint lowest;
    longint highest;

    branches         = int'(setup_value(DI_SHAPE_ADDRESS) & 32'h1F);
    reference_finger = int'(setup_value(TIMING_ADDRESS) & 32'hF);
    reference_delay  = int'(setup_value(10'('h100 + 16 * reference_finger + F_DELAY)) & 32'hFFF);
    tolerance        = RELEASE_TOLERANCE_SAMPLES * adc_period_ns / core_period_ns;
    for (int channel = 0; channel < 4; channel++) begin
      symbols   = channel < 2 ? 129 + 18 * branches : 130 + 18 * branches;
      cycles    = channel < 2 ? 280.5 + 110.0 * channel : 60.5 + 110.0 * (channel - 2);
      predicted = (128.0 * symbols * ADC_PERIOD_NS + (reference_delay + 8) * adc_period_ns) / core_period_ns
                + cycles;
      lowest    = longint'($floor(predicted - tolerance));
      highest   = longint'($floor(predicted + tolerance)) + 1;
      $display("%s: channel %0d delay %0d to %0d core cycles, section 4.1 gives %0.3f, %0d to %0d allowed",
               test_name, channel, delay_lowest[channel], delay_highest[channel], predicted, lowest, highest);
      if (delay_lowest[channel] < lowest || delay_highest[channel] > highest) begin
        fail($sformatf("channel %0d delay %0d to %0d core cycles, outside %0d to %0d", channel,
                       delay_lowest[channel], delay_highest[channel], lowest, highest));
      end
    end
  endfunction

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // SDRAM latency in core cycles for the case's "typical" and "longest"
  localparam int AXI_LATENCY_TYPICAL = 40;
  localparam int AXI_LATENCY_LONGEST = 512;

  // Clocks, SDRAM latency and watchdog from the case
  task automatic prepare(input real extra_us);
    load_case();
    adc_period_ns = ADC_PERIOD_NS / (1.0 + ppm_offset * 1.0e-6);

    // A core clock other than the nominal one is locked to the ADC clock,
    // so that 98.304 MHz gives exactly six cycles per chip.
    if (core_mhz < 103.5 || core_mhz > 104.5) begin
      core_period_ns = adc_period_ns * 32.768 / core_mhz;
    end
    $display("%s: clk_core %0.4f ns, clk_adc %0.4f ns, clk_ring %0.1f ns", test_name,
             core_period_ns, adc_period_ns, RING_PERIOD_NS);

    if (latency_mode == "longest") begin
      sdram.configure(AXI_LATENCY_LONGEST, AXI_LATENCY_LONGEST, 80, 10);
    end else begin
      sdram.configure(AXI_LATENCY_TYPICAL / 2, 3 * AXI_LATENCY_TYPICAL / 2, 80, 10);
    end

    watchdog_ns = 200000.0 + extra_us * 1000.0 +
                  (sample_total + 8192 + 128 * write_stall_symbols) * adc_period_ns;
    if (watchdog_us > 0) watchdog_ns = watchdog_us * 1000.0;
    clocks_ready = 1'b1;
  endtask

  // Program the case and stream it from sample 0 with the ADC held in reset
  // until then
  bit timed_writes_done;

  task automatic start_case();
    program_setup();
    offset_symbol_index();
    bytes.restart();
    bytes.comparing   = 1'b1;
    timed_writes_done = 1'b0;
    start_samples();
    fork
      begin
        issue_timed_writes();
        timed_writes_done = 1'b1;
      end
    join_none
  endtask

  // Every expected byte leaves before the last sample has been presented,
  // and one still missing 20,000 core cycles later fails the run
  task automatic wait_bytes();
    int late;

    late = 0;
    while (!bytes.complete() && late < 20000) begin
      @(posedge clk_core);
      ring_quiet = timed_writes_done;
      if (adc.driven >= sample_total) late++;
    end
    ring_quiet = 1'b0;
    wait_ring(2);
    if (!bytes.complete()) begin
      fail($sformatf("%0d expected bytes missing 20000 cycles after the last sample, %0d skipped, channels aligned %b%b%b%b",
                     bytes.missing(), bytes.skipped, bytes.aligned[3], bytes.aligned[2],
                     bytes.aligned[1], bytes.aligned[0]));
      finish_run();
    end
    wait_core(16);
  endtask

  // Sticky status and finger status at the end of a clean stream
  task automatic check_stream_status();
    logic [31:0] data;

    expect_register(STATUS_ADDRESS, 32'h0000_000F, 32'h0);
    read_register(SYMBOL_ADDRESS, data);
    if (data[15:0] == 16'h0) fail("SYMBOL_INDEX does not advance");
  endtask

  // A finger that the case enables, and that is never rewritten, has
  // settled by the end
  task automatic check_fingers_settled();
    logic [31:0] data;
    bit          rewritten;

    foreach (setup_writes[index]) begin
      if (setup_writes[index].address[9:8] != 2'b01) continue;
      if (int'(setup_writes[index].address[3:0]) != F_CONTROL || !setup_writes[index].data[0]) continue;
      rewritten = 1'b0;
      foreach (timed_writes[later]) begin
        if (timed_writes[later].address[9:4] == setup_writes[index].address[9:4]) rewritten = 1'b1;
      end
      if (rewritten) continue;
      read_register(setup_writes[index].address + 10'(F_STATUS), data);
      if (!data[2]) fail($sformatf("finger at 0x%03h not settled", setup_writes[index].address));
    end
  endtask

  // Fingers that the model never moves keep the written delay
  task automatic check_delays_kept();
    logic [31:0] data;

    if (case_number("model_timebase_moves", 1.0) != 0.0) return;
    foreach (setup_writes[index]) begin
      if (setup_writes[index].address[9:8] != 2'b01) continue;
      if (int'(setup_writes[index].address[3:0]) != F_DELAY) continue;
      if (timed_writes.size() != 0) continue;
      if (!no_moves()) continue;
      read_register(setup_writes[index].address, data);
      if (data[11:0] !== setup_writes[index].data[11:0]) begin
        fail($sformatf("F_DELAY at 0x%03h reads 0x%03h, written 0x%03h with no code-loop move",
                       setup_writes[index].address, data[11:0], setup_writes[index].data[11:0]));
      end
    end
  endtask

  // True when the model lists no code-loop move for any finger
  function automatic bit no_moves();
    int    position;

    for (position = 0; position + 23 <= case_text.len(); position++) begin
      if (case_text.substr(position, position + 22) == "\"model_code_loop_moves\"") break;
    end
    if (position + 23 > case_text.len()) return 1'b0;
    for (int index = position + 23; index < case_text.len() && case_text[index] != "]"; index++) begin
      if (case_text[index] >= "1" && case_text[index] <= "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  // After run falls the AXI master settles with every burst answered, and
  // with the ADC held in reset no chip is measured
  task automatic stop_and_drain();
    logic [31:0] data;

    write_register(CONTROL_ADDRESS, 32'h0);
    axi_rules.addresses_allowed = 1'b0;
    adc.wait_sample(adc.driven + 256);
    wait_core(2 * AXI_LATENCY_LONGEST + 200);
    if (axi_rules.check_idle() != 0) fail("AXI traffic did not settle after run fell");
    if (sdram.outstanding() != 0) fail($sformatf("%0d SDRAM bursts left open", sdram.outstanding()));

    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    wait_core(200);
    // A clearing write restarts the maximum from each finger's latest count
    write_register(CHIP_CYCLES_ADDRESS, 32'h0);
    read_register(CHIP_CYCLES_ADDRESS, data);
    if (data > 32'd6) fail($sformatf("CHIP_CYCLES_MAX reads 0x%08h after a clearing write", data));
  endtask

  // ==========================================================================
  // Carrier loop
  // ==========================================================================

  // Pilot dump to NCO word, read from the block's own measurement
  localparam logic [9:0] CARRIER_CYCLES_ADDRESS  = 10'h007;
  localparam int         CARRIER_LOOP_CYCLES_MAX = 6;

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic finish_run();
    int unexpected;

    errors = errors + ring.errors + axi_rules.errors + bytes.errors + bytes.mismatches;
    unexpected = ring.drain_unexpected();
    if (unexpected != 0) fail($sformatf("%0d ring packets nobody asked for", unexpected));
    if (bytes.checked == 0) fail("no byte was checked");

    $display("%s: %0d bytes checked, %0d skipped before alignment, %0d mismatches, %0d AXI writes, %0d AXI reads, ring response within %0d cycles",
             test_name, bytes.checked, bytes.skipped, bytes.mismatches, sdram.writes_done,
             sdram.reads_done, ring.latency_worst);
    if (settle_checks != 0) begin
      $display("%s: %0d fingers seen unsettled after a rewrite", test_name, settle_checks);
    end
    if (refused_after_ring_reset != 0) begin
      $display("%s: %0d first accesses after a ring reset were refused with core_reset", test_name,
               refused_after_ring_reset);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Stream runs
  // ==========================================================================

  task automatic run_stream(input bit measure, input bit stalls);
    logic [31:0] data;
    int          spread;

    prepare(0.0);
    power_up();
    wait_core_ready();
    check_reset_values();
    if (measure) begin
      check_register_rules();
      check_ring_packets();
    end
    ring.latency_checked = 1'b1;
    start_case();
    stalls_enabled    = stalls;
    bytes.single_byte = !stalls;
    wait_bytes();
    stalls_enabled    = 1'b0;
    bytes.single_byte = 1'b0;

    if (measure) begin
      read_register(CHIP_CYCLES_ADDRESS, data);
      $display("FIGURE chip_cycles %0d", data[3:0]);
      if (data[3:0] == 4'd0 || data[3:0] > 4'd6) fail($sformatf("CHIP_CYCLES_MAX is %0d", data[3:0]));
      read_register(CARRIER_CYCLES_ADDRESS, data);
      $display("FIGURE carrier_loop_cycles %0d", data[3:0]);
      if (data[3:0] == 4'd0) fail("CARRIER_CYCLES_MAX holds no measurement");
      if (data[3:0] > 4'(CARRIER_LOOP_CYCLES_MAX)) fail($sformatf("CARRIER_CYCLES_MAX is %0d", data[3:0]));
    end

    // Every run at the port's own pace gives the delay figure. Where the
    // model moves the timebase the sign-off goal judges it over all runs.
    if (!stalls) begin
      if (byte_reference.size() == 0) fail("delay.txt is missing or does not match expected.txt");
      spread = delay_spread_cycles();
      $display("FIGURE delay_spread_cycles %0d", spread);
      check_delay_formula();
      if (case_number("model_timebase_moves", 0.0) == 0.0 && spread > 1) begin
        fail($sformatf("delay spread %0d core cycles with the timebase still", spread));
      end
    end

    check_stream_status();
    check_fingers_settled();
    check_delays_kept();
    check_fingers_at_rest();
    check_symbol_index_offset();
    stall_writes();
    stop_and_drain();
  endtask

  // Store bursts seen on the AXI port, in issue order
  logic [31:0] seen_writes[$];
  logic [31:0] seen_reads[$];

  always @(posedge clk_core) begin
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) seen_writes.push_back(axi_awaddr);
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) seen_reads.push_back(axi_araddr);
  end

  // A burst is read only once its write response has returned (section 2.7
  // of the specification). Responses come in issue order on the one ID, so
  // each B handshake retires the oldest open write.
  logic [31:0] open_writes[$];
  int          early_reads;

  initial early_reads = 0;

  always @(posedge clk_core or negedge axi_aresetn) begin
    if (!axi_aresetn) begin
      open_writes.delete();
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (axi_araddr inside {open_writes}) begin
          if (early_reads == 0) begin
            fail($sformatf("read of 0x%08h issued before its write response returned", axi_araddr));
          end
          early_reads++;
        end
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && open_writes.size() != 0) begin
        void'(open_writes.pop_front());
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) open_writes.push_back(axi_awaddr);
    end
  end

  // axi.txt lists the bursts that the model queues up to a few symbols
  // before the end, so the port must show at least these, in this order
  task automatic check_store_traffic();
    int          file;
    string       line;
    string       kind;
    int          symbol;
    logic [31:0] address;
    int          writes;
    int          reads;

    writes = 0;
    reads  = 0;
    file = $fopen({case_root, "/", case_name, "/axi.txt"}, "r");
    if (file == 0) begin
      fail("axi.txt missing");
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (comment_line(line)) continue;
      if ($sscanf(line, "%s %d %h", kind, symbol, address) != 3) continue;
      if (kind == "W") begin
        if (writes >= seen_writes.size()) begin
          fail($sformatf("write %0d (symbol %0d, 0x%08h) never issued", writes, symbol, address));
        end else if (seen_writes[writes] !== address) begin
          fail($sformatf("write %0d at 0x%08h, model 0x%08h (symbol %0d)", writes,
                         seen_writes[writes], address, symbol));
        end
        writes++;
      end else begin
        if (reads >= seen_reads.size()) begin
          fail($sformatf("read %0d (symbol %0d, 0x%08h) never issued", reads, symbol, address));
        end else if (seen_reads[reads] !== address) begin
          fail($sformatf("read %0d at 0x%08h, model 0x%08h (symbol %0d)", reads,
                         seen_reads[reads], address, symbol));
        end
        reads++;
      end
    end
    $fclose(file);
    if (writes == 0 || reads == 0) fail("axi.txt lists no write or no read");
    $display("%s: %0d of %0d writes and %0d of %0d reads checked against the model", test_name,
             writes, seen_writes.size(), reads, seen_reads.size());
  endtask

  task automatic run_long_span();
    prepare(0.0);
    power_up();
    wait_core_ready();
    check_reset_values();
    ring.latency_checked = 1'b1;
    start_case();
    wait_bytes();
    // stop_and_drain waits for 256 further samples, so stop short of the end
    while (adc.driven < sample_total - 1024) @(posedge clk_core);
    wait_core(2 * AXI_LATENCY_LONGEST + 200);
    check_store_traffic();
    check_stream_status();
    stop_and_drain();
  endtask

  // A second ALIGN_SYMBOLS write before the first boundary replaces the
  // first, so a wrong offset written ahead of the case must leave no trace
  task automatic run_align();
    prepare(0.0);
    power_up();
    wait_core_ready();
    check_reset_values();
    write_register(ALIGN_ADDRESS, 32'h0000_0013);
    ring.latency_checked = 1'b1;
    start_case();
    stalls_enabled = 1'b1;
    wait_bytes();
    stalls_enabled = 1'b0;
    check_stream_status();
    check_fingers_at_rest();
    stop_and_drain();
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  logic [31:0] random_settings[logic [9:0]];

  // Random settings and random samples put the block in an arbitrary state
  task automatic random_state(input int samples);
    logic [31:0] data;

    random_settings.delete();
    random_settings[10'h006] = {20'h0, 4'($urandom_range(15)), 4'h0, 4'($urandom_range(FINGERS - 1))};
    random_settings[10'h008] = 32'($urandom_range(32'h7FFF, 1));
    random_settings[10'h009] = 32'($urandom_range(32'h7FFF, 1));
    random_settings[10'h00A] = 32'($urandom_range(32'h7FFF, 1));
    random_settings[10'h00B] = 32'($urandom_range(32'h7FFF, 1));
    random_settings[10'h00C] = 32'(64 * $urandom_range(32, 1));
    random_settings[10'h010] = {19'h0, 5'($urandom()), 3'h0, 5'($urandom())};
    random_settings[10'h011] = 32'($urandom_range(32'hFFFF));
    random_settings[10'h018] = {26'($urandom_range(32'h3FF_FFFF)), 6'h0};
    random_settings[10'h019] = 32'h0000_0001;
    random_settings[10'h020] = 32'($urandom_range(255, 1));
    for (int finger = 0; finger < FINGERS; finger++) begin
      random_settings[10'('h100 + 16 * finger + F_DELAY)]   = 32'($urandom_range(4064, 24));
      random_settings[10'('h100 + 16 * finger + F_CODES)]   = $urandom() & 32'h3F3F_3F3F;
      random_settings[10'('h100 + 16 * finger + F_GAINS)]   = 32'($urandom_range(32'hFFFF));
      random_settings[10'('h100 + 16 * finger + F_CONTROL)] = 32'($urandom_range(1));
    end
    foreach (random_settings[address]) begin
      write_register(address, random_settings[address]);
    end
    write_register(CONTROL_ADDRESS, 32'h1);

    adc.random_samples = 1'b1;
    @(negedge clk_adc);
    rst_adc_n      = 1'b1;
    stalls_enabled = 1'b1;
    wait_adc(samples);
    read_register(SYMBOL_ADDRESS, data);
  endtask

  // Settings that a reset of another domain must leave alone
  task automatic check_random_settings();
    foreach (random_settings[address]) begin
      if (int'(address[3:0]) == F_DELAY && address[9:8] == 2'b01) continue;
      expect_register(address, readback_mask(address), random_settings[address]);
    end
  endtask

  // A ring access whose first word is taken in the first ring cycle after
  // the node's reset synchronizer has released it. The node's copy of the
  // core-in-reset flag restarts at 1 with the node, so this access may be
  // refused with core_reset and is then repeated.

  task automatic read_after_ring_reset(input logic [9:0] address, output logic [31:0] data,
                                       output logic [15:0] status);
    wait_ring(2);
    for (int attempt = 0; attempt < 4; attempt++) begin
      ring.read_register(address, data, status);
      if (status !== STATUS_CORE_RESET) return;
      refused_after_ring_reset++;
      wait_ring(2);
    end
  endtask

  task automatic first_ring_access_after_ring_reset(input logic [9:0] address,
                                                   input logic [31:0] value);
    logic [31:0] data;
    logic [15:0] status;

    read_after_ring_reset(address, data, status);
    if (status !== 16'h0000 || (data & readback_mask(address)) !== (value & readback_mask(address))) begin
      fail($sformatf("first access after ring reset: 0x%03h reads 0x%08h status 0x%04h, expected 0x%08h",
                     address, data, status, value));
    end
  endtask

  // Extra watchdog time of each reset phase
  localparam real RESET_PHASE_US      = 600.0;
  localparam real RING_RESET_PHASE_US = 2000.0;
  localparam real AXI_RESET_PHASE_US  = 4000.0;

  // Resets at minimum length, alone and together, from a random state, each
  // reset alone at each cycle of a ring access, and core resets on held AXI
  // bursts; then each reset alone in the middle of a checked stream. The
  // phases share one stream because a stream costs more than all of them.
  task automatic run_resets();
    logic [31:0] data;
    logic [15:0] status;
    word_queue_t words;

    prepare(RESET_PHASE_US + RING_RESET_PHASE_US + AXI_RESET_PHASE_US);
    power_up();
    wait_core_ready();
    check_reset_values();
    ring_reset_phase();
    random_state(2000);

    // Ring reset alone, mid-access
    fork
      begin
        words = {ring.header(2'b10, NODE, SYMBOL_ADDRESS)};
        ring.send(words);
      end
      begin
        wait_ring(3);
        pulse_ring_reset(RESET_MIN_CYCLES);
      end
    join
    first_ring_access_after_ring_reset(10'h011, random_settings[10'h011]);
    ring.flush();
    check_random_settings();

    // ADC reset alone, at each core cycle of a sample crossing
    for (int offset = 0; offset < 4; offset++) begin
      @(posedge clk_adc);
      #(offset * core_period_ns + 0.5);
      rst_adc_n = 1'b0;
      wait_adc(RESET_MIN_CYCLES);
      @(negedge clk_adc);
      rst_adc_n = 1'b1;
      wait_adc(64);
    end
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0);
    check_random_settings();

    // AXI reset alone
    pulse_axi_reset(RESET_MIN_CYCLES);
    wait_core(100);
    check_random_settings();

    // Core reset alone, at each core cycle of a sample crossing
    for (int offset = 0; offset < 4; offset++) begin
      @(posedge clk_adc);
      #(offset * core_period_ns + 0.5);
      assert_core_reset();
      wait_core(CORE_RESET_MIN_CYCLES);
      @(negedge clk_core);
      rst_core_n = 1'b1;
      wait_core_ready();
      check_rw_reset_values();
    end

    // All resets together at their minimum lengths, then a clean stream
    random_state(1000);
    fork
      pulse_ring_reset(RESET_MIN_CYCLES);
      pulse_adc_reset(RESET_MIN_CYCLES);
      pulse_core_reset(CORE_RESET_MIN_CYCLES);
      pulse_axi_reset(RESET_MIN_CYCLES);
    join
    wait_ring(2);
    stalls_enabled = 1'b0;
    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    adc.random_samples = 1'b0;
    wait_core_ready();
    check_reset_values();

    axi_reset_phase();
    start_case();
    while (bytes.checked < expected_total / 2) @(posedge clk_core);

    // Ring reset alone in traffic, which the stream must not notice
    fork
      begin
        words = {ring.header(2'b01, NODE, 10'h011), 16'h0000, 16'h0777};
        ring.send(words);
      end
      begin
        wait_ring(6);
        pulse_ring_reset(RESET_MIN_CYCLES);
      end
    join
    read_after_ring_reset(10'h011, data, status);
    if (status !== 16'h0 || (data !== 32'h777 && data !== reset_value(10'h011) &&
                             data !== setup_value(10'h011))) begin
      fail($sformatf("LOCK_THRESHOLD reads 0x%08h status 0x%04h after a ring reset during its write",
                     data, status));
    end
    ring.flush();
    wait_bytes();
    check_stream_status();

    // ADC reset alone in traffic leaves the settings
    pulse_adc_reset(RESET_MIN_CYCLES);
    wait_adc(512);
    expect_register(DI_SHAPE_ADDRESS, readback_mask(DI_SHAPE_ADDRESS), setup_value(DI_SHAPE_ADDRESS));
    expect_register(FRAME_ADDRESS, readback_mask(FRAME_ADDRESS), setup_value(FRAME_ADDRESS));
    expect_register(STATUS_ADDRESS, 32'h1, 32'h0);

    // Core reset alone in traffic, with an access in its first ring cycle
    bytes.comparing = 1'b0;
    wait_adc(2048);
    @(negedge clk_core);
    assert_core_reset();
    wait_core(CORE_RESET_MIN_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_core_ready();
    check_rw_reset_values();
    fork
      wait_core(2 * AXI_LATENCY_LONGEST);
      check_frequency_after_reset();
    join
    if (axi_rules.check_idle() != 0) fail("AXI bursts left open by the core reset");
    check_first_chip_due();
  endtask

  // Setup value that the case writes to an address, or its reset value
  function automatic logic [31:0] setup_value(input logic [9:0] address);
    logic [31:0] value;

    value = reset_value(address);
    foreach (setup_writes[index]) begin
      if (setup_writes[index].address == address) value = setup_writes[index].data;
    end
    return value;
  endfunction

  // The case's settings with one branch and no unit delay, so that write
  // and read bursts come every 16 symbols during the reset phase
  localparam int SYMBOL_CYCLES = 407;

  task automatic program_one_branch();
    foreach (setup_writes[index]) begin
      if (setup_writes[index].address == DI_SHAPE_ADDRESS) begin
        write_register(DI_SHAPE_ADDRESS, 32'h0000_0001);
      end else begin
        write_register(setup_writes[index].address, setup_writes[index].data);
      end
    end
  endtask

  // Core reset with a write burst held after each beat count and a read
  // burst held after the same count, at the longest latency, in traffic on
  // random samples. The stream that follows must come without another AXI
  // reset, so that it shows every drain left the SDRAM interface and the
  // deinterleaver in order.
  task automatic axi_reset_phase();
    int held_reads;
    int held_writes;

    sdram.configure(AXI_LATENCY_LONGEST, AXI_LATENCY_LONGEST, 100, 0);
    program_one_branch();
    adc.random_samples = 1'b1;
    @(negedge clk_adc);
    rst_adc_n = 1'b1;

    held_reads  = 0;
    held_writes = 0;
    for (int beat = 0; beat < 8; beat++) begin
      // A read stalls at its beat first; a write burst of the one branch
      // then comes within 16 symbols and is stopped at the same beat count
      sdram.hold(-1, beat);
      while (!sdram.read_held) @(posedge clk_core);
      held_reads++;
      sdram.write_hold = beat;
      for (int waited = 0; waited < 20 * SYMBOL_CYCLES && !sdram.write_held; waited++) begin
        @(posedge clk_core);
      end
      if (sdram.write_held) held_writes++;
      $display("%s: core reset with a read held after %0d beats%s", test_name, beat,
               sdram.write_held ? $sformatf(" and a write after %0d beats", beat) : "");

      pulse_core_reset(CORE_RESET_MIN_CYCLES);
      wait_core(20);
      sdram.release_holds();
      wait_core_ready();
      check_rw_reset_values();
      if (axi_rules.check_idle() != 0) fail($sformatf("bursts left open by a reset at beat %0d", beat));
      if (beat < 7) program_one_branch();
    end
    $display("%s: %0d of 8 resets met a read burst and %0d a write burst at their beat",
             test_name, held_reads, held_writes);
    if (held_writes < 8) fail($sformatf("only %0d of 8 resets met a write burst", held_writes));

    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    pulse_core_reset(CORE_RESET_MIN_CYCLES);
    wait_core_ready();
  endtask

  task automatic run_axi_reset();
    prepare(AXI_RESET_PHASE_US);
    power_up();
    wait_core_ready();
    axi_reset_phase();
    ring.latency_checked = 1'b1;
    start_case();
    wait_bytes();
    check_stream_status();
    stop_and_drain();
  endtask

  // +write_stall_symbols=N holds every write burst at its first beat for N
  // symbols once the bytes have been checked. Those bursts are then far
  // later than the 512 cycles that the deinterleaver hides, so their words
  // must leave as erasures with deint_underrun set, and no read may overtake
  // its write. The fingers are switched off first, because only the store
  // traffic is judged and they cost simulation time.
  task automatic stall_writes();
    int reads_before;

    if (write_stall_symbols == 0) return;
    bytes.comparing = 1'b0;
    for (int finger = 0; finger < FINGERS; finger++) begin
      write_register(10'('h100 + 16 * finger + F_CONTROL), 32'h0);
    end
    write_register(STATUS_ADDRESS, 32'h0000_0002);
    reads_before = seen_reads.size();
    sdram.hold(0, -1);
    wait_core(write_stall_symbols * SYMBOL_CYCLES);
    sdram.release_holds();
    wait_core(32 * SYMBOL_CYCLES);
    expect_register(STATUS_ADDRESS, 32'h0000_0002, 32'h0000_0002);
    $display("%s: writes held for %0d symbols, %0d reads issued meanwhile and after, %0d before their write",
             test_name, write_stall_symbols, seen_reads.size() - reads_before, early_reads);
  endtask

  // Each reset alone at each ring cycle of a register write and read
  task automatic ring_reset_phase();
    logic [31:0] old_value;
    logic [31:0] data;
    logic [15:0] status;
    logic [31:0] value;
    word_queue_t words;

    check_ring_packets();

    for (int kind = 0; kind < 6; kind++) begin
      for (int offset = 0; offset < 18; offset++) begin
        old_value = 32'h0000_1000 + 32'(offset);
        value  = 32'h0000_2000 + 32'(16 * kind + offset);
        write_register(10'h011, old_value);
        write_register(DI_BASE_ADDRESS, 32'h0012_3440);

        if (kind < 2) begin
          // Ring reset: the access is lost, its register keeps the old or
          // the written value and no other register changes
          words = kind == 0 ? {ring.header(2'b01, NODE, 10'h011), value[31:16], value[15:0]}
                            : {ring.header(2'b10, NODE, 10'h011)};
          fork
            ring.send(words);
            begin
              @(negedge clk_ring);
              repeat (offset) @(negedge clk_ring);
              rst_ring_n = 1'b0;
              repeat (RESET_MIN_CYCLES) @(posedge clk_ring);
              @(negedge clk_ring);
              rst_ring_n = 1'b1;
            end
          join
          ring.flush();
          read_after_ring_reset(10'h011, data, status);
          ring.flush();
          if (status !== 16'h0) begin
            fail($sformatf("ring reset at cycle %0d: first read answered 0x%04h", offset, status));
          end else if (data !== old_value && !(kind == 0 && data === value)) begin
            fail($sformatf("ring reset at cycle %0d of a %s: register reads 0x%08h", offset,
                           kind == 0 ? "write" : "read", data));
          end
          expect_register(DI_BASE_ADDRESS, 32'hFFFF_FFFF, 32'h0012_3440);
        end else begin
          // Core reset: the access is answered, the register holds its
          // reset value or the written one, and the rest are at reset
          fork
            begin
              if (kind == 2 || kind == 4) ring.write_register(10'h011, value, status);
              else ring.read_register(10'h011, data, status);
            end
            begin
              @(negedge clk_ring);
              repeat (offset) @(negedge clk_ring);
              if (kind < 4) pulse_core_reset(CORE_RESET_MIN_CYCLES);
              else begin
                assert_core_reset();
                repeat (RESET_MIN_CYCLES) @(posedge clk_ring);
                @(negedge clk_core);
                rst_core_n = 1'b1;
              end
            end
          join
          if (status !== 16'h0 && status !== STATUS_CORE_RESET) begin
            fail($sformatf("core reset at cycle %0d: access answered 0x%04h", offset, status));
          end
          if ((kind == 3 || kind == 5) && status === 16'h0 && data !== old_value && data !== reset_value(10'h011)) begin
            fail($sformatf("core reset at cycle %0d: read returned 0x%08h", offset, data));
          end
          wait_core_ready();
          ring.read_register(10'h011, data, status);
          if (data !== reset_value(10'h011) && !((kind == 2 || kind == 4) && data === value)) begin
            fail($sformatf("core reset at cycle %0d of a %s: register reads 0x%08h", offset,
                           (kind == 2 || kind == 4) ? "write" : "read", data));
          end
          expect_register(DI_BASE_ADDRESS, 32'hFFFF_FFFF, 32'h0);
        end
      end
    end
  endtask

  task automatic run_ring_reset();
    prepare(RING_RESET_PHASE_US);
    power_up();
    wait_core_ready();
    ring_reset_phase();
    ring.latency_checked = 1'b1;
    start_case();
    wait_bytes();
    check_stream_status();
    stop_and_drain();
  endtask

  // ==========================================================================
  // Finger state at rest
  // ==========================================================================

  localparam int F_FREQUENCY = 9;

  // Zero samples after the stimulus give zero pilot dumps, so the frequency
  // word, delay and status of every enabled finger stop changing and must
  // equal the model's. The frequency word carries the sum of every pilot
  // error since the finger restarted, so one wrong product in any symbol
  // shows here. Delay and frequency word are compared only where the case
  // marks them predicted.
  task automatic check_fingers_at_rest();
    int          file;
    string       line;
    int          trailing;
    int          compared;
    int          finger;
    int          enabled;
    int          delay;
    int          frequency;
    int          status;
    int          predicted;
    int          words;
    logic [31:0] data;
    logic [9:0]  base;

    trailing = int'(case_number("trailing_samples", -1.0));
    file     = $fopen({case_folder, "/fingers.txt"}, "r");
    if (trailing < 0 || file == 0) begin
      fail("the case gives no finger state at rest");
      if (file != 0) $fclose(file);
      return;
    end
    adc.wait_sample(sample_total + trailing);

    compared = 0;
    words    = 0;
    while ($fgets(line, file) != 0) begin
      if (comment_line(line)) continue;
      if ($sscanf(line, "%d %d %h %h %h %d", finger, enabled, delay, frequency, status,
                  predicted) != 6) continue;
      if (finger >= FINGERS) continue;
      base = 10'('h100 + 16 * finger);

      // Only a restart clears the word, so a finger switched off in traffic
      // keeps the last one it had
      if (enabled == 0) begin
        read_register(base + 10'(F_FREQUENCY), data);
        if (frequency == 0 && data != 32'h0) begin
          fail($sformatf("finger %0d was never on but its frequency word reads 0x%08h", finger, data));
        end else if (frequency != 0 && data == 32'h0) begin
          fail($sformatf("finger %0d lost its frequency word when switched off", finger));
        end
        continue;
      end
      expect_register(base + 10'(F_STATUS), 32'h0000_0006, 32'(status));
      check_lock(finger);
      if (predicted != 0) begin
        expect_register(base + 10'(F_DELAY), 32'h0000_0FFF, 32'(delay));
        expect_register(base + 10'(F_FREQUENCY), 32'hFFFF_FFFF, 32'(frequency));
        words++;
      end
      compared++;
    end
    $fclose(file);
    if (compared == 0) fail("no enabled finger in the state at rest");
    $display("%s: %0d fingers at rest compared with the model, %0d with delay and frequency word",
             test_name, compared, words);
  endtask

  // Frequency word after a core reset in traffic. Only a restart and the
  // loop of a counted symbol write it, and both wait for chip strobes. With
  // the ADC held in reset no strobe comes, so each finger switched on must
  // still read the reset value 0, although the loop's registers without a
  // reset hold the traffic's values.
  task automatic check_frequency_after_reset();
    logic [31:0] data;
    logic [9:0]  base;

    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    wait_core(32);
    for (int finger = 0; finger < FINGERS; finger++) begin
      base = 10'('h100 + 16 * finger);
      write_register(base + 10'(F_CONTROL), 32'h1);
      read_register(base + 10'(F_FREQUENCY), data);
      if (data != 32'h0) begin
        fail($sformatf("finger %0d frequency word reads 0x%08h after a core reset with no strobe", finger, data));
      end
    end
  endtask

  // Chip 0 after a core reset falls due once sample 1 has arrived, so
  // sample 0 alone must leave SYMBOL_INDEX at its reset value and sample 1
  // must bring it to 0
  task automatic check_first_chip_due();
    logic [31:0] data;

    @(negedge clk_adc);
    rst_adc_n = 1'b0;
    pulse_core_reset(CORE_RESET_MIN_CYCLES);
    wait_core_ready();
    @(negedge clk_adc);
    rst_adc_n = 1'b1;
    repeat (3) @(posedge clk_adc);
    adc_held = 1'b1;
    wait_core(32);
    read_register(SYMBOL_ADDRESS, data);
    if (data !== 32'h00FF_FFFF) fail($sformatf("SYMBOL_INDEX reads 0x%08h after sample 0 alone", data));

    adc_held = 1'b0;
    @(posedge clk_adc);
    adc_held = 1'b1;
    wait_core(32);
    read_register(SYMBOL_ADDRESS, data);
    if (data !== 32'h0) fail($sformatf("SYMBOL_INDEX reads 0x%08h after samples 0 and 1", data));
    adc_held = 1'b0;
  endtask

  // A finger reports lock when it has settled and its pilot energy exceeds
  // LOCK_THRESHOLD. The energy moves at symbol boundaries, so the rule is
  // judged only when the energy reads the same before and after the status.
  task automatic check_lock(input int finger);
    logic [31:0] energy;
    logic [31:0] energy_after;
    logic [31:0] status;
    logic [9:0]  base;
    bit          expected;

    base = 10'('h100 + 16 * finger);
    read_register(base + 10'(F_PILOT_ENERGY), energy);
    read_register(base + 10'(F_STATUS), status);
    read_register(base + 10'(F_PILOT_ENERGY), energy_after);
    if (energy !== energy_after) return;
    expected = status[2] && energy[15:0] > setup_value(10'h011);
    if (status[0] !== expected) begin
      fail($sformatf("finger %0d lock %b with settled %b, energy 0x%04h and threshold 0x%04h", finger,
                     status[0], status[2], energy[15:0], setup_value(10'h011) & 32'hFFFF));
    end
  endtask

  // ==========================================================================
  // Symbol index offset
  // ==========================================================================

  // +index_offset=HEX adds to the case's ALIGN_SYMBOLS write. An offset that
  // is a multiple of the block length, the branch count and the frame length
  // in bits keeps every output byte, and one that puts a multiple of 8,192
  // inside the run carries into the high index bits that short cases never
  // reach.
  int index_offset;

  initial begin
    if (!$value$plusargs("index_offset=%h", index_offset)) index_offset = 0;
  end

  task automatic offset_symbol_index();
    int branches;
    int frame_bits;

    if (index_offset == 0) return;
    branches   = int'(setup_value(DI_SHAPE_ADDRESS) & 32'h1F);
    frame_bits = 8 * int'(setup_value(FRAME_ADDRESS) & 32'hFFFF);
    if (branches == 0 || frame_bits == 0 || index_offset % 32 != 0 ||
        index_offset % branches != 0 || index_offset % frame_bits != 0) begin
      fail($sformatf("index offset 0x%0h would move the block, branch or frame phase", index_offset));
      return;
    end
    write_register(ALIGN_ADDRESS, 32'((int'(setup_value(ALIGN_ADDRESS)) + index_offset) & 'hFFFF));
  endtask

  // The index must have moved by the offset, so that the run exercised it
  task automatic check_symbol_index_offset();
    logic [31:0] data;
    int          lowest;

    if (index_offset == 0) return;
    read_register(SYMBOL_ADDRESS, data);
    lowest = (int'(setup_value(ALIGN_ADDRESS)) + index_offset) & 'hFFFF;
    if (int'(data[15:0]) < lowest || int'(data[15:0]) > lowest + sample_total / 64) begin
      fail($sformatf("SYMBOL_INDEX reads 0x%04h with an offset of 0x%04h", data[15:0], index_offset));
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    clocks_ready  = 1'b0;
    watchdog_ns   = 0.0;
    refused_after_ring_reset = 0;
    settle_checks            = 0;
    adc_period_ns = ADC_PERIOD_NS;
    #0;
    // One call of run_stream serves every streaming run. The simulator
    // expands a task at each call, and eight calls made the bench's C++ take
    // 47 minutes to compile in place of 3.
    case (test_name)
      "workload", "rate98", "dr1_offset", "dr1_dither",
      "dr2_fullscale", "dr3_short_span", "dr4_enable", "dr7_moves": begin
        run_stream(test_name == "workload",
                   test_name inside {"dr2_fullscale", "dr3_short_span", "dr4_enable", "dr7_moves"});
      end
      "align":          run_align();
      "long_span":      run_long_span();
      "resets":         run_resets();
      "dr5_axi_reset":  run_axi_reset();
      "dr6_ring_reset": run_ring_reset();
      default: begin
        $error("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
