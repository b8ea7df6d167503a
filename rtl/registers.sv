// ----------------------------------------------------------------------------
// registers.sv    Register file and core side of ring access
// ----------------------------------------------------------------------------

module registers #(
  parameter int FINGERS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Ring access
  input  logic                 ring_request,
  input  logic [9:0]           ring_address,
  input  logic                 ring_write,
  input  logic [31:0]          ring_write_data,
  input  logic                 ring_in_reset,
  output logic                 ring_acknowledge,
  output logic [31:0]          ring_read_data,

  // Settings
  output logic                 run,
  output logic [15:0]          align_offset,
  output logic                 align_write,
  output logic [3:0]           ref_finger,
  output logic [3:0]           timing_gain_shift,
  output logic [14:0]          pn_poly_i,
  output logic [14:0]          pn_poly_q,
  output logic [14:0]          pn_seed_i,
  output logic [14:0]          pn_seed_q,
  output logic [11:0]          pn_period,
  output logic [4:0]           combiner_shift,
  output logic [4:0]           soft_shift,
  output logic [15:0]          lock_threshold,
  output logic [31:0]          di_base,
  output logic [4:0]           di_branches,
  output logic [12:0]          di_unit_delay,
  output logic [15:0]          frame_bytes,
  output logic [FINGERS-1:0]    finger_enable,
  output logic [FINGERS*12-1:0] finger_delay,
  output logic [FINGERS-1:0]    finger_delay_write,
  output logic [FINGERS*24-1:0] finger_codes,
  output logic [FINGERS*16-1:0] finger_gains,
  output logic [4:0]           status_clear,

  // Status
  input  logic [4:0]           sticky_status,
  input  logic [23:0]          symbol_index,
  input  logic [FINGERS-1:0]    finger_lock,
  input  logic [FINGERS-1:0]    finger_at_limit,
  input  logic [FINGERS-1:0]    finger_settled,
  input  logic [FINGERS*32-1:0] finger_frequency,
  input  logic [FINGERS*16-1:0] finger_pilot_energy,
  input  logic [FINGERS*12-1:0] finger_delay_now,
  input  logic [FINGERS*4-1:0]  finger_chip_cycles,
  input  logic [FINGERS*4-1:0]  finger_carrier_cycles
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDRESS_ID                 = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL            = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS             = 10'h002;
  localparam logic [9:0] ADDRESS_CHIP_CYCLES_MAX    = 10'h003;
  localparam logic [9:0] ADDRESS_SYMBOL_INDEX       = 10'h004;
  localparam logic [9:0] ADDRESS_ALIGN_SYMBOLS      = 10'h005;
  localparam logic [9:0] ADDRESS_TIMING             = 10'h006;
  localparam logic [9:0] ADDRESS_CARRIER_CYCLES_MAX = 10'h007;
  localparam logic [9:0] ADDRESS_PN_POLY_I          = 10'h008;
  localparam logic [9:0] ADDRESS_PN_POLY_Q          = 10'h009;
  localparam logic [9:0] ADDRESS_PN_SEED_I          = 10'h00A;
  localparam logic [9:0] ADDRESS_PN_SEED_Q          = 10'h00B;
  localparam logic [9:0] ADDRESS_PN_PERIOD          = 10'h00C;
  localparam logic [9:0] ADDRESS_COMBINE            = 10'h010;
  localparam logic [9:0] ADDRESS_LOCK_THRESHOLD     = 10'h011;
  localparam logic [9:0] ADDRESS_DI_BASE            = 10'h018;
  localparam logic [9:0] ADDRESS_DI_SHAPE           = 10'h019;
  localparam logic [9:0] ADDRESS_FRAME_BYTES        = 10'h020;

  localparam logic [3:0] OFFSET_F_CONTROL        = 4'h0;
  localparam logic [3:0] OFFSET_F_DELAY          = 4'h1;
  localparam logic [3:0] OFFSET_F_CODES          = 4'h2;
  localparam logic [3:0] OFFSET_F_GAINS          = 4'h3;
  localparam logic [3:0] OFFSET_F_STATUS         = 4'h8;
  localparam logic [3:0] OFFSET_F_FREQUENCY      = 4'h9;
  localparam logic [3:0] OFFSET_F_PILOT_ENERGY   = 4'hA;

  localparam logic [31:0] ID_VALUE = 32'h444D_0001;

  // Reset values. The PN polynomials are maximal-length 15-stage taps, bit n
  // being the coefficient of x^n with x^15 implied: x^15+x+1 and x^15+x^4+1.
  localparam logic [3:0]  RESET_TIMING_GAIN_SHIFT = 4'd15;
  localparam logic [14:0] RESET_PN_POLY_I         = 15'h0003;
  localparam logic [14:0] RESET_PN_POLY_Q         = 15'h0011;
  localparam logic [14:0] RESET_PN_SEED_I         = 15'h0001;
  localparam logic [14:0] RESET_PN_SEED_Q         = 15'h7FFF;
  localparam logic [11:0] RESET_PN_PERIOD         = 12'd2048;
  localparam logic [4:0]  RESET_COMBINER_SHIFT    = 5'd10;
  localparam logic [4:0]  RESET_SOFT_SHIFT        = 5'd8;
  localparam logic [15:0] RESET_LOCK_THRESHOLD    = 16'h0040;
  localparam logic [4:0]  RESET_DI_BRANCHES       = 5'd4;
  localparam logic [12:0] RESET_DI_UNIT_DELAY     = 13'd1;
  localparam logic [15:0] RESET_FRAME_BYTES       = 16'd188;
  localparam logic [11:0] RESET_F_DELAY           = 12'd2048;
  localparam logic [23:0] RESET_F_CODES           = {6'd4, 6'd3, 6'd2, 6'd1};
  localparam logic [15:0] RESET_F_GAINS           = 16'h3395;

  // Finger delay limits in samples
  localparam logic [11:0] DELAY_MIN               = 12'd24;
  localparam logic [11:0] DELAY_MAX               = 12'd4064;

  // ==========================================================================
  // Request synchronizer and access pipeline
  // ==========================================================================

  logic request_sync;
  logic request_seen;
  logic access_start;
  logic stage1_valid;
  logic stage2_valid;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  // An edge seen while the ring is in reset is dropped for good
  assign access_start = request_sync && !request_seen && !ring_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen     <= 1'b0;
      stage1_valid     <= 1'b0;
      stage2_valid     <= 1'b0;
      ring_acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      stage1_valid <= access_start;
      stage2_valid <= stage1_valid;
      if (stage2_valid) begin
        ring_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        ring_acknowledge <= 1'b0;
      end
    end
  end

  // Access copy
  logic        capture_clock;
  logic [9:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (access_start),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_address <= ring_address;
    access_write   <= ring_write;
    access_data    <= ring_write_data;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic                write_cycle;
  logic                global_hit;
  logic                finger_block;
  logic [3:0]          finger_offset;
  logic [FINGERS-1:0]  finger_hit;

  assign write_cycle   = stage1_valid && access_write;
  assign global_hit    = access_address[9:8] == 2'b00;
  assign finger_block  = access_address[9:8] == 2'b01;
  assign finger_offset = access_address[3:0];

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      finger_hit[f] = finger_block && access_address[7:4] == 4'(f);
    end
  end

  // ==========================================================================
  // Global settings
  // ==========================================================================

  // The gates also open during reset. A simulator that starts with the reset
  // already low sees no reset edge, so these flops are reset by a clock edge.
  logic global_clock;

  clock_gate u_global_gate (
    .clk       (clk),
    .enable    ((write_cycle && global_hit) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (global_clock)
  );

  always_ff @(posedge global_clock or negedge rst_n) begin
    if (!rst_n) begin
      run               <= 1'b0;
      align_offset      <= 16'd0;
      ref_finger        <= 4'd0;
      timing_gain_shift <= RESET_TIMING_GAIN_SHIFT;
      pn_poly_i         <= RESET_PN_POLY_I;
      pn_poly_q         <= RESET_PN_POLY_Q;
      pn_seed_i         <= RESET_PN_SEED_I;
      pn_seed_q         <= RESET_PN_SEED_Q;
      pn_period         <= RESET_PN_PERIOD;
      combiner_shift    <= RESET_COMBINER_SHIFT;
      soft_shift        <= RESET_SOFT_SHIFT;
      lock_threshold    <= RESET_LOCK_THRESHOLD;
      di_base           <= 32'd0;
      di_branches       <= RESET_DI_BRANCHES;
      di_unit_delay     <= RESET_DI_UNIT_DELAY;
      frame_bytes       <= RESET_FRAME_BYTES;
    end else begin
      case (access_address)
        ADDRESS_CONTROL: begin
          run <= access_data[0];
        end
        ADDRESS_ALIGN_SYMBOLS: begin
          align_offset <= access_data[15:0];
        end
        ADDRESS_TIMING: begin
          ref_finger        <= access_data[3:0];
          timing_gain_shift <= access_data[11:8];
        end
        ADDRESS_PN_POLY_I: begin
          pn_poly_i <= access_data[14:0];
        end
        ADDRESS_PN_POLY_Q: begin
          pn_poly_q <= access_data[14:0];
        end
        ADDRESS_PN_SEED_I: begin
          pn_seed_i <= access_data[14:0];
        end
        ADDRESS_PN_SEED_Q: begin
          pn_seed_q <= access_data[14:0];
        end
        ADDRESS_PN_PERIOD: begin
          pn_period <= access_data[11:0];
        end
        ADDRESS_COMBINE: begin
          combiner_shift <= access_data[4:0];
          soft_shift     <= access_data[12:8];
        end
        ADDRESS_LOCK_THRESHOLD: begin
          lock_threshold <= access_data[15:0];
        end
        ADDRESS_DI_BASE: begin
          di_base <= {access_data[31:6], 6'd0};
        end
        ADDRESS_DI_SHAPE: begin
          di_branches   <= access_data[4:0];
          di_unit_delay <= access_data[20:8];
        end
        ADDRESS_FRAME_BYTES: begin
          frame_bytes <= access_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Finger settings
  // ==========================================================================

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    logic        finger_clock;
    logic        enable_value;
    logic [11:0] delay_value;
    logic [23:0] codes_value;
    logic [15:0] gains_value;
    logic [11:0] delay_written;

    // Out-of-range delays are clamped before the finger sees them
    always_comb begin
      if (access_data[11:0] > DELAY_MAX) begin
        delay_written = DELAY_MAX;
      end else if (access_data[11:0] < DELAY_MIN) begin
        delay_written = DELAY_MIN;
      end else begin
        delay_written = access_data[11:0];
      end
    end

    clock_gate u_finger_gate (
      .clk       (clk),
      .enable    ((write_cycle && finger_hit[f]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (finger_clock)
    );

    always_ff @(posedge finger_clock or negedge rst_n) begin
      if (!rst_n) begin
        enable_value <= 1'b0;
        delay_value  <= RESET_F_DELAY;
        codes_value  <= RESET_F_CODES;
        gains_value  <= RESET_F_GAINS;
      end else begin
        case (finger_offset)
          OFFSET_F_CONTROL: begin
            enable_value <= access_data[0];
          end
          OFFSET_F_DELAY: begin
            delay_value <= delay_written;
          end
          OFFSET_F_CODES: begin
            codes_value <= {access_data[29:24], access_data[21:16],
                            access_data[13:8], access_data[5:0]};
          end
          OFFSET_F_GAINS: begin
            gains_value <= access_data[15:0];
          end
          default: begin
          end
        endcase
      end
    end

    assign finger_enable[f]         = enable_value;
    assign finger_delay[f*12 +: 12] = delay_value;
    assign finger_codes[f*24 +: 24] = codes_value;
    assign finger_gains[f*16 +: 16] = gains_value;
  end

  // ==========================================================================
  // Write pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_write        <= 1'b0;
      status_clear       <= 5'd0;
      finger_delay_write <= '0;
    end else begin
      align_write  <= write_cycle && access_address == ADDRESS_ALIGN_SYMBOLS;
      status_clear <= (write_cycle && access_address == ADDRESS_STATUS) ? access_data[4:0] : 5'd0;
      for (int f = 0; f < FINGERS; f++) begin
        finger_delay_write[f] <= write_cycle && finger_hit[f] && finger_offset == OFFSET_F_DELAY;
      end
    end
  end

  // ==========================================================================
  // Chip cycle maximum
  // ==========================================================================

  // Every value seen is kept as one bit of a 16-bit set, so no comparator
  // tree is needed across the fingers. The maximum is encoded on read.
  logic [FINGERS*4-1:0] chip_cycles_input;
  logic [15:0]          chip_cycles_seen;
  logic [15:0]          chip_cycles_now;
  logic                 chip_cycles_clear;
  logic [3:0]           chip_cycles_max;

  assign chip_cycles_clear = write_cycle && access_address == ADDRESS_CHIP_CYCLES_MAX;

  always_comb begin
    chip_cycles_now = 16'd0;
    for (int f = 0; f < FINGERS; f++) begin
      chip_cycles_now[chip_cycles_input[f*4 +: 4]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_cycles_input <= '0;
      chip_cycles_seen  <= 16'd0;
    end else begin
      chip_cycles_input <= finger_chip_cycles;
      if (chip_cycles_clear) begin
        chip_cycles_seen <= chip_cycles_now;
      end else begin
        chip_cycles_seen <= chip_cycles_seen | chip_cycles_now;
      end
    end
  end

  always_comb begin
    chip_cycles_max = 4'd0;
    for (int v = 1; v < 16; v++) begin
      if (chip_cycles_seen[v]) begin
        chip_cycles_max = 4'(v);
      end
    end
  end

  // ==========================================================================
  // Carrier cycle maximum
  // ==========================================================================

  logic [FINGERS*4-1:0] carrier_cycles_input;
  logic [15:0]          carrier_cycles_seen;
  logic [15:0]          carrier_cycles_now;
  logic                 carrier_cycles_clear;
  logic [3:0]           carrier_cycles_max;

  assign carrier_cycles_clear = write_cycle && access_address == ADDRESS_CARRIER_CYCLES_MAX;

  always_comb begin
    carrier_cycles_now = 16'd0;
    for (int f = 0; f < FINGERS; f++) begin
      carrier_cycles_now[carrier_cycles_input[f*4 +: 4]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_cycles_input <= '0;
      carrier_cycles_seen  <= 16'd0;
    end else begin
      carrier_cycles_input <= finger_carrier_cycles;
      if (carrier_cycles_clear) begin
        carrier_cycles_seen <= carrier_cycles_now;
      end else begin
        carrier_cycles_seen <= carrier_cycles_seen | carrier_cycles_now;
      end
    end
  end

  always_comb begin
    carrier_cycles_max = 4'd0;
    for (int v = 1; v < 16; v++) begin
      if (carrier_cycles_seen[v]) begin
        carrier_cycles_max = 4'(v);
      end
    end
  end

  // ==========================================================================
  // Read, first stage
  // ==========================================================================

  // The first stage picks each finger field by finger number and the global
  // word by address. The second stage picks the word.
  logic        stage1_clock;
  logic [31:0] global_word;
  logic        field_enable;
  logic [11:0] field_delay;
  logic [23:0] field_codes;
  logic [15:0] field_gains;
  logic [2:0]  field_status;
  logic [31:0] field_frequency;
  logic [15:0] field_pilot_energy;
  logic        field_valid;
  logic [31:0] global_next;
  logic [3:0]  finger_number;

  assign finger_number = access_address[7:4];

  // A finger reports delay 0 until it first applies one, and every applied
  // delay is at least 24, so until then F_DELAY reads the setting instead.
  logic [FINGERS*12-1:0] delay_in_use;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      delay_in_use[f*12 +: 12] = finger_delay_now[f*12 +: 12] == 12'd0 ? finger_delay[f*12 +: 12]
                                                                     : finger_delay_now[f*12 +: 12];
    end
  end

  always_comb begin
    global_next = 32'd0;
    case (access_address)
      ADDRESS_ID:                 global_next = ID_VALUE;
      ADDRESS_CONTROL:            global_next = {31'd0, run};
      ADDRESS_STATUS:             global_next = {27'd0, sticky_status};
      ADDRESS_CHIP_CYCLES_MAX:    global_next = {28'd0, chip_cycles_max};
      ADDRESS_SYMBOL_INDEX:       global_next = {8'd0, symbol_index};
      ADDRESS_TIMING:             global_next = {20'd0, timing_gain_shift, 4'd0, ref_finger};
      ADDRESS_CARRIER_CYCLES_MAX: global_next = {28'd0, carrier_cycles_max};
      ADDRESS_PN_POLY_I:          global_next = {17'd0, pn_poly_i};
      ADDRESS_PN_POLY_Q:          global_next = {17'd0, pn_poly_q};
      ADDRESS_PN_SEED_I:          global_next = {17'd0, pn_seed_i};
      ADDRESS_PN_SEED_Q:          global_next = {17'd0, pn_seed_q};
      ADDRESS_PN_PERIOD:          global_next = {20'd0, pn_period};
      ADDRESS_COMBINE:            global_next = {19'd0, soft_shift, 3'd0, combiner_shift};
      ADDRESS_LOCK_THRESHOLD:     global_next = {16'd0, lock_threshold};
      ADDRESS_DI_BASE:            global_next = di_base;
      ADDRESS_DI_SHAPE:           global_next = {11'd0, di_unit_delay, 3'd0, di_branches};
      ADDRESS_FRAME_BYTES:        global_next = {16'd0, frame_bytes};
      default:                    global_next = 32'd0;
    endcase
  end

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    global_word        <= global_next;
    field_valid        <= 1'b0;
    field_enable       <= 1'b0;
    field_delay        <= 12'd0;
    field_codes        <= 24'd0;
    field_gains        <= 16'd0;
    field_status       <= 3'd0;
    field_frequency    <= 32'd0;
    field_pilot_energy <= 16'd0;
    for (int f = 0; f < FINGERS; f++) begin
      if (finger_number == 4'(f)) begin
        field_valid        <= finger_block;
        field_enable       <= finger_enable[f];
        field_delay        <= delay_in_use[f*12 +: 12];
        field_codes        <= finger_codes[f*24 +: 24];
        field_gains        <= finger_gains[f*16 +: 16];
        field_status       <= {finger_settled[f], finger_at_limit[f], finger_lock[f]};
        field_frequency    <= finger_frequency[f*32 +: 32];
        field_pilot_energy <= finger_pilot_energy[f*16 +: 16];
      end
    end
  end

  // ==========================================================================
  // Read, second stage
  // ==========================================================================

  logic        stage2_clock;
  logic [31:0] finger_word;

  always_comb begin
    finger_word = 32'd0;
    if (field_valid) begin
      case (finger_offset)
        OFFSET_F_CONTROL:      finger_word = {31'd0, field_enable};
        OFFSET_F_DELAY:        finger_word = {20'd0, field_delay};
        OFFSET_F_CODES:        finger_word = {2'd0, field_codes[23:18], 2'd0, field_codes[17:12],
                                              2'd0, field_codes[11:6], 2'd0, field_codes[5:0]};
        OFFSET_F_GAINS:        finger_word = {16'd0, field_gains};
        OFFSET_F_STATUS:       finger_word = {29'd0, field_status};
        OFFSET_F_FREQUENCY:    finger_word = field_frequency;
        OFFSET_F_PILOT_ENERGY: finger_word = {16'd0, field_pilot_energy};
        default:               finger_word = 32'd0;
      endcase
    end
  end

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    ring_read_data <= global_hit ? global_word : finger_word;
  end

endmodule
