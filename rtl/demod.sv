// ----------------------------------------------------------------------------
// demod.sv    S-DMB System E CDM demodulator top
// ----------------------------------------------------------------------------

module demod #(
  parameter int FINGERS = 5
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_ring_n,

  // ADC samples
  input  logic [7:0]  adc_i,
  input  logic [7:0]  adc_q,

  // Decoded bytes
  output logic [7:0]  out_data,
  output logic [1:0]  out_channel,
  output logic        out_frame,
  output logic        out_valid,
  input  logic        out_ready,

  // SDRAM master
  input  logic        axi_aresetn,
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awlock,
  output logic [3:0]  axi_awcache,
  output logic [2:0]  axi_awprot,
  output logic [3:0]  axi_awqos,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arlock,
  output logic [3:0]  axi_arcache,
  output logic [2:0]  axi_arprot,
  output logic [3:0]  axi_arqos,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // Register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Test
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int STAGES = (FINGERS + 1) / 2;

  // Chains are stitched in layout
  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Core reset copies by unit
  localparam int RESET_REGISTERS     = 0;
  localparam int RESET_TIMEBASE      = 1;
  localparam int RESET_SAMPLE_BUFFER = 2;
  localparam int RESET_COMBINER      = 3;
  localparam int RESET_DEINTERLEAVER = 4;
  localparam int RESET_VITERBI       = 5;
  localparam int RESET_FINGER        = 6;
  localparam int RESET_UNITS         = RESET_FINGER + FINGERS;

  logic [RESET_UNITS-1:0] unit_rst_n;
  logic                   ring_rst_n;
  logic                   fifo_write_rst_n;
  logic                   fifo_read_rst_n;
  logic                   ring_in_reset;
  logic                   core_in_reset;
  logic                   drain_request;
  logic                   drain_done;

  reset_control #(
    .UNITS (RESET_UNITS)
  ) u_reset_control (
    .clk_core         (clk_core),
    .clk_adc          (clk_adc),
    .clk_ring         (clk_ring),
    .rst_core_n       (rst_core_n),
    .rst_adc_n        (rst_adc_n),
    .rst_ring_n       (rst_ring_n),
    .axi_aresetn      (axi_aresetn),
    .scan_mode        (scan_mode),
    .drain_done       (drain_done),
    .drain_request    (drain_request),
    .unit_rst_n       (unit_rst_n),
    .ring_rst_n       (ring_rst_n),
    .fifo_write_rst_n (fifo_write_rst_n),
    .fifo_read_rst_n  (fifo_read_rst_n),
    .ring_in_reset    (ring_in_reset),
    .core_in_reset    (core_in_reset)
  );

  // ==========================================================================
  // Register ring and register file
  // ==========================================================================

  logic        ring_request;
  logic [9:0]  ring_address;
  logic        ring_write;
  logic [31:0] ring_write_data;
  logic        ring_acknowledge;
  logic [31:0] ring_read_data;

  ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .core_in_reset  (core_in_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .address        (ring_address),
    .write          (ring_write),
    .write_data     (ring_write_data),
    .acknowledge    (ring_acknowledge),
    .read_data      (ring_read_data)
  );

  // Settings
  logic                  run;
  logic [15:0]           align_offset;
  logic                  align_write;
  logic [3:0]            ref_finger;
  logic [3:0]            timing_gain_shift;
  logic [14:0]           pn_poly_i;
  logic [14:0]           pn_poly_q;
  logic [14:0]           pn_seed_i;
  logic [14:0]           pn_seed_q;
  logic [11:0]           pn_period;
  logic [4:0]            combiner_shift;
  logic [4:0]            soft_shift;
  logic [15:0]           lock_threshold;
  logic [31:0]           di_base;
  logic [4:0]            di_branches;
  logic [12:0]           di_unit_delay;
  logic [15:0]           frame_bytes;
  logic [FINGERS-1:0]    finger_enable;
  logic [FINGERS*12-1:0] finger_delay;
  logic [FINGERS-1:0]    finger_delay_write;
  logic [FINGERS*24-1:0] finger_codes;
  logic [FINGERS*16-1:0] finger_gains;
  logic [4:0]            status_clear;

  // Status
  logic                  fifo_overflow;
  logic                  deint_underrun;
  logic                  output_overflow;
  logic                  strobe_overrun;
  logic                  axi_error;
  logic [23:0]           symbol_index;
  logic [FINGERS-1:0]    finger_lock;
  logic [FINGERS-1:0]    finger_at_limit;
  logic [FINGERS-1:0]    finger_settled;
  logic [FINGERS*32-1:0] finger_frequency;
  logic [FINGERS*16-1:0] finger_pilot_energy;
  logic [FINGERS*12-1:0] finger_delay_now;
  logic [FINGERS*4-1:0]  finger_chip_cycles;
  logic [FINGERS*4-1:0]  finger_carrier_cycles;

  registers #(
    .FINGERS (FINGERS)
  ) u_registers (
    .clk                   (clk_core),
    .rst_n                 (unit_rst_n[RESET_REGISTERS]),
    .scan_en               (scan_en),
    .ring_request          (ring_request),
    .ring_address          (ring_address),
    .ring_write            (ring_write),
    .ring_write_data       (ring_write_data),
    .ring_in_reset         (ring_in_reset),
    .ring_acknowledge      (ring_acknowledge),
    .ring_read_data        (ring_read_data),
    .run                   (run),
    .align_offset          (align_offset),
    .align_write           (align_write),
    .ref_finger            (ref_finger),
    .timing_gain_shift     (timing_gain_shift),
    .pn_poly_i             (pn_poly_i),
    .pn_poly_q             (pn_poly_q),
    .pn_seed_i             (pn_seed_i),
    .pn_seed_q             (pn_seed_q),
    .pn_period             (pn_period),
    .combiner_shift        (combiner_shift),
    .soft_shift            (soft_shift),
    .lock_threshold        (lock_threshold),
    .di_base               (di_base),
    .di_branches           (di_branches),
    .di_unit_delay         (di_unit_delay),
    .frame_bytes           (frame_bytes),
    .finger_enable         (finger_enable),
    .finger_delay          (finger_delay),
    .finger_delay_write    (finger_delay_write),
    .finger_codes          (finger_codes),
    .finger_gains          (finger_gains),
    .status_clear          (status_clear),
    .sticky_status         ({axi_error, strobe_overrun, output_overflow, deint_underrun, fifo_overflow}),
    .symbol_index          (symbol_index),
    .finger_lock           (finger_lock),
    .finger_at_limit       (finger_at_limit),
    .finger_settled        (finger_settled),
    .finger_frequency      (finger_frequency),
    .finger_pilot_energy   (finger_pilot_energy),
    .finger_delay_now      (finger_delay_now),
    .finger_chip_cycles    (finger_chip_cycles),
    .finger_carrier_cycles (finger_carrier_cycles)
  );

  // ==========================================================================
  // Sample capture and timebase
  // ==========================================================================

  logic        sample_valid;
  logic [15:0] sample;

  adc_fifo u_adc_fifo (
    .clk_adc        (clk_adc),
    .clk_core       (clk_core),
    .wr_rst_n       (fifo_write_rst_n),
    .rd_rst_n       (fifo_read_rst_n),
    .scan_en        (scan_en),
    .adc_i          (adc_i),
    .adc_q          (adc_q),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .overflow       (fifo_overflow),
    .overflow_clear (status_clear[0])
  );

  logic [11:0]           sample_index;
  logic                  history_full;
  logic [FINGERS-1:0]    move_early;
  logic [FINGERS-1:0]    move_late;
  logic [FINGERS-1:0]    timing_valid;
  logic [FINGERS*12-1:0] timing_error;
  logic [FINGERS*4-1:0]  timing_log2;
  logic                  release_tick;
  logic                  chip_strobe;
  logic [11:0]           chip_position_int;
  logic [10:0]           chip_index;
  logic [5:0]            chip_in_symbol;
  logic                  symbol_strobe;
  logic [2:0]            cycle_in_chip;

  timebase #(
    .FINGERS (FINGERS)
  ) u_timebase (
    .clk                  (clk_core),
    .rst_n                (unit_rst_n[RESET_TIMEBASE]),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .sample_index         (sample_index),
    .history_full         (history_full),
    .move_early           (move_early),
    .move_late            (move_late),
    .timing_valid         (timing_valid),
    .timing_error         (timing_error),
    .timing_log2          (timing_log2),
    .ref_finger           (ref_finger),
    .timing_gain_shift    (timing_gain_shift),
    .pn_period            (pn_period),
    .align_offset         (align_offset),
    .align_write          (align_write),
    .chip_strobe          (chip_strobe),
    .chip_position_int    (chip_position_int),
    .chip_index           (chip_index),
    .chip_in_symbol       (chip_in_symbol),
    .symbol_index         (symbol_index),
    .symbol_strobe        (symbol_strobe),
    .cycle_in_chip        (cycle_in_chip),
    .strobe_overrun       (strobe_overrun),
    .strobe_overrun_clear (status_clear[3]),
    .release_tick         (release_tick)
  );

  // ==========================================================================
  // Sample buffer and spine
  // ==========================================================================

  logic                   line_written;
  logic [8:0]             line_written_address;
  logic [FINGERS-1:0]     line_request;
  logic [FINGERS*9-1:0]   line_address;
  logic [FINGERS-1:0]     line_grant;
  logic [STAGES-1:0]      spine_valid;
  logic [STAGES*4-1:0]    spine_finger;
  logic [STAGES*9-1:0]    spine_line;
  logic [STAGES*128-1:0]  spine_data;

  sample_buffer #(
    .FINGERS (FINGERS)
  ) u_sample_buffer (
    .clk                  (clk_core),
    .rst_n                (unit_rst_n[RESET_SAMPLE_BUFFER]),
    .scan_en              (scan_en),
    .sample_valid         (sample_valid),
    .sample               (sample),
    .sample_index         (sample_index),
    .line_written         (line_written),
    .line_written_address (line_written_address),
    .line_request         (line_request),
    .line_address         (line_address),
    .line_grant           (line_grant),
    .spine_valid          (spine_valid),
    .spine_finger         (spine_finger),
    .spine_line           (spine_line),
    .spine_data           (spine_data)
  );

  // ==========================================================================
  // Rake
  // ==========================================================================

  // The result chain runs from finger 0 in the west to the combiner in the east
  logic [FINGERS:0]         chain_valid;
  logic [FINGERS:0][165:0]  chain_data;

  assign chain_valid[0] = 1'b0;
  assign chain_data[0]  = '0;

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    finger #(
      .FINGER_ID (f)
    ) u_finger (
      .clk               (clk_core),
      .rst_n             (unit_rst_n[RESET_FINGER + f]),
      .scan_en           (scan_en),
      .chip_strobe       (chip_strobe),
      .chip_position_int (chip_position_int),
      .history_full      (history_full),
      .chip_index        (chip_index),
      .symbol_strobe     (symbol_strobe),
      .symbol_index      (symbol_index[5:0]),
      .enable            (finger_enable[f]),
      .delay             (finger_delay[f*12 +: 12]),
      .delay_write       (finger_delay_write[f]),
      .codes             (finger_codes[f*24 +: 24]),
      .gains             (finger_gains[f*16 +: 16]),
      .pn_poly_i         (pn_poly_i),
      .pn_poly_q         (pn_poly_q),
      .pn_seed_i         (pn_seed_i),
      .pn_seed_q         (pn_seed_q),
      .lock_threshold    (lock_threshold),
      .reference_finger  (ref_finger),
      .line_request      (line_request[f]),
      .line_address      (line_address[f*9 +: 9]),
      .line_grant        (line_grant[f]),
      .spine_valid       (spine_valid[f/2]),
      .spine_finger      (spine_finger[(f/2)*4 +: 4]),
      .spine_line        (spine_line[(f/2)*9 +: 9]),
      .spine_data        (spine_data[(f/2)*128 +: 128]),
      .chain_in_valid    (chain_valid[f]),
      .chain_in_data     (chain_data[f]),
      .chain_out_valid   (chain_valid[f+1]),
      .chain_out_data    (chain_data[f+1]),
      .lock              (finger_lock[f]),
      .at_limit          (finger_at_limit[f]),
      .settled           (finger_settled[f]),
      .frequency         (finger_frequency[f*32 +: 32]),
      .pilot_energy      (finger_pilot_energy[f*16 +: 16]),
      .delay_now         (finger_delay_now[f*12 +: 12]),
      .chip_cycles       (finger_chip_cycles[f*4 +: 4]),
      .carrier_cycles    (finger_carrier_cycles[f*4 +: 4]),
      .move_early        (move_early[f]),
      .move_late         (move_late[f]),
      .timing_valid      (timing_valid[f]),
      .timing_error      (timing_error[f*12 +: 12]),
      .timing_log2       (timing_log2[f*4 +: 4])
    );
  end

  // ==========================================================================
  // Combiner
  // ==========================================================================

  logic        soft_valid;
  logic [31:0] soft_word;
  logic [23:0] soft_symbol;

  combiner #(
    .FINGERS (FINGERS)
  ) u_combiner (
    .clk            (clk_core),
    .rst_n          (unit_rst_n[RESET_COMBINER]),
    .scan_en        (scan_en),
    .symbol_strobe  (symbol_strobe),
    .symbol_index   (symbol_index),
    .chain_valid    (chain_valid[FINGERS]),
    .chain_data     (chain_data[FINGERS]),
    .combiner_shift (combiner_shift),
    .soft_shift     (soft_shift),
    .soft_valid     (soft_valid),
    .soft_word      (soft_word),
    .soft_symbol    (soft_symbol)
  );

  // ==========================================================================
  // Deinterleaver and SDRAM master
  // ==========================================================================

  logic        coded_valid;
  logic [31:0] coded_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] coded_symbol;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        released_valid;

  // Release words enter the deinterleaver only once firmware sets run
  assign released_valid = soft_valid & run;

  deinterleaver u_deinterleaver (
    .clk             (clk_core),
    .rst_n           (unit_rst_n[RESET_DEINTERLEAVER]),
    .axi_rst_n       (axi_aresetn),
    .scan_en         (scan_en),
    .drain_request   (drain_request),
    .drain_done      (drain_done),
    .soft_valid      (released_valid),
    .soft_word       (soft_word),
    .soft_symbol     (soft_symbol),
    .out_valid       (coded_valid),
    .out_word        (coded_word),
    .out_symbol      (coded_symbol),
    .di_base         (di_base),
    .di_branches     (di_branches),
    .di_unit_delay   (di_unit_delay),
    .underrun        (deint_underrun),
    .underrun_clear  (status_clear[1]),
    .axi_error       (axi_error),
    .axi_error_clear (status_clear[4]),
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

  // ==========================================================================
  // Viterbi decoder and output
  // ==========================================================================

  // The decoder keeps only bits 15:0 of the index. Its byte and frame
  // counts agree with the whole index while FRAME_BYTES divides 8,192.
  viterbi u_viterbi (
    .clk            (clk_core),
    .rst_n          (unit_rst_n[RESET_VITERBI]),
    .scan_en        (scan_en),
    .in_valid       (coded_valid),
    .in_word        (coded_word),
    .in_symbol      (coded_symbol[15:0]),
    .timed_release  (release_tick),
    .frame_bytes    (frame_bytes),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_channel    (out_channel),
    .out_frame      (out_frame),
    .overflow       (output_overflow),
    .overflow_clear (status_clear[2])
  );

endmodule
