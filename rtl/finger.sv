// ============================================================================
// finger.sv
// Rake finger for one resolved path
// ============================================================================

module finger #(
    parameter int FINGER_ID = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Timebase
    input  logic         chip_strobe,
    input  logic [11:0]  chip_position_int,
    input  logic         history_full,
    input  logic [10:0]  chip_index,
    input  logic         symbol_strobe,
    input  logic [5:0]   symbol_index,

    // Configuration
    input  logic         enable,
    input  logic [11:0]  delay,
    input  logic         delay_write,
    input  logic [23:0]  codes,
    input  logic [15:0]  gains,
    input  logic [14:0]  pn_poly_i,
    input  logic [14:0]  pn_poly_q,
    input  logic [14:0]  pn_seed_i,
    input  logic [14:0]  pn_seed_q,
    input  logic [15:0]  lock_threshold,
    input  logic [3:0]   reference_finger,

    // Sample buffer
    output logic         line_request,
    output logic [8:0]   line_address,
    input  logic         line_grant,
    input  logic         spine_valid,
    input  logic [3:0]   spine_finger,
    input  logic [8:0]   spine_line,
    input  logic [127:0] spine_data,

    // Result chain
    input  logic         chain_in_valid,
    input  logic [165:0] chain_in_data,
    output logic         chain_out_valid,
    output logic [165:0] chain_out_data,

    // Status
    output logic         lock,
    output logic [31:0]  frequency,
    output logic [15:0]  pilot_energy,
    output logic [11:0]  delay_now,
    output logic         at_limit,
    output logic         settled,
    output logic [3:0]   chip_cycles,
    output logic [3:0]   carrier_cycles,

    // Timebase steering
    output logic         move_early,
    output logic         move_late,
    output logic         timing_valid,
    output logic [11:0]  timing_error,
    output logic [3:0]   timing_log2
);

    localparam logic [3:0] FINGER_NUMBER = 4'(FINGER_ID);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic enable_delayed;
    logic gated_clock;

    // One extra edge after enable falls clears the control state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_delayed <= 1'b0;
        end else begin
            enable_delayed <= enable;
        end
    end

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable | enable_delayed),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
    );

    wire flush = ~enable;

    // The schedule holds one chip in flight, so strobes must be six cycles apart
    strobe_spacing : assert property (
        @(posedge clk) disable iff (!rst_n)
        chip_strobe |-> ~($past(chip_strobe, 1) | $past(chip_strobe, 2) | $past(chip_strobe, 3)
                        | $past(chip_strobe, 4) | $past(chip_strobe, 5))
    );

    // ------------------------------------------------------------------------
    // Spreading code, free clock so it stays in phase while gated
    // ------------------------------------------------------------------------

    logic pn_i;
    logic pn_q;

    pn_generator u_pn_generator (
        .clk          (clk),
        .rst_n        (rst_n),
        .chip_strobe  (chip_strobe),
        .period_start (chip_index == 11'd0),
        .poly_i       (pn_poly_i),
        .poly_q       (pn_poly_q),
        .seed_i       (pn_seed_i),
        .seed_q       (pn_seed_q),
        .pn_i         (pn_i),
        .pn_q         (pn_q)
    );

    // ------------------------------------------------------------------------
    // Delay, restart and moves
    // ------------------------------------------------------------------------

    logic        enable_seen;
    logic        active;
    logic        alternate_pending;
    logic        alternate_is_restart;
    logic        alternate_armed;
    logic        after_symbol_end;
    logic        after_chip_three;
    logic [11:0] alternate_delay;
    logic [11:0] alternate_operand;
    logic [11:0] delay_operand;
    logic        move_valid;
    logic [11:0] move_delay;

    wire enable_rise    = enable & ~enable_seen;
    wire ring_change    = enable_rise | delay_write;
    wire use_alternate  = chip_strobe & alternate_armed;
    wire restart_now    = use_alternate & alternate_is_restart;
    wire chip_taken     = chip_strobe & (active | restart_now);
    wire move_capture   = move_valid & ~restart_now & ~(alternate_pending & alternate_is_restart);

    // Early sample = chip_position_int - delay - 1, operand chosen a strobe ahead
    wire [11:0] position_operand    = alternate_armed ? alternate_operand : delay_operand;
    wire [11:0] early_position_next = chip_position_int + position_operand;

    // No carry means the early sample lies before sample 0 of this reset
    wire [12:0] early_sum       = {1'b0, chip_position_int} + {1'b0, position_operand};
    wire        early_unwritten = ~history_full & ~early_sum[12];

    // A restart is armed after chip 63, a move after chip 3, never in a cycle that rewrites them
    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            enable_seen          <= 1'b0;
            active               <= 1'b0;
            alternate_pending    <= 1'b0;
            alternate_is_restart <= 1'b0;
            alternate_armed      <= 1'b0;
            after_symbol_end     <= 1'b0;
            after_chip_three     <= 1'b0;
            delay_now            <= 12'd0;
            delay_operand        <= 12'hFFF;
        end else if (flush) begin
            enable_seen          <= 1'b0;
            active               <= 1'b0;
            alternate_pending    <= 1'b0;
            alternate_armed      <= 1'b0;
            after_symbol_end     <= 1'b0;
            after_chip_three     <= 1'b0;
        end else begin
            enable_seen <= 1'b1;
            if (restart_now) begin
                active <= 1'b1;
            end
            if (use_alternate) begin
                delay_now     <= alternate_delay;
                delay_operand <= alternate_operand;
            end
            if (chip_strobe) begin
                after_symbol_end <= chip_index[5:0] == 6'd63;
                after_chip_three <= chip_index[5:0] == 6'd3;
            end
            alternate_armed <= alternate_pending & ~use_alternate & ~ring_change & ~move_capture
                             & (alternate_is_restart ? after_symbol_end : after_chip_three & active);

            // Ring writes win over code-loop moves
            if (ring_change) begin
                alternate_pending    <= 1'b1;
                alternate_is_restart <= 1'b1;
            end else if (move_capture) begin
                alternate_pending    <= 1'b1;
                alternate_is_restart <= 1'b0;
            end else if (use_alternate) begin
                alternate_pending <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clock) begin
        if (ring_change) begin
            alternate_delay   <= delay;
            alternate_operand <= ~delay;
        end else if (move_capture) begin
            alternate_delay   <= move_delay;
            alternate_operand <= ~move_delay;
        end
    end

    // ------------------------------------------------------------------------
    // Chip schedule: strobe in cycle 0, last accumulate in cycle 5
    // ------------------------------------------------------------------------

    logic [6:1]  stage_valid;
    logic [11:0] early_position;
    logic [5:0]  chip_in_symbol;
    logic        first_chip;
    logic        last_chip;
    logic [23:0] codes_active;
    logic [15:0] gains_active;
    logic [5:0]  symbol_current;
    logic [5:0]  symbol_result;
    logic [4:0]  sign_in_phase;
    logic [4:0]  sign_quadrature;
    logic        window_miss;
    logic        before_history;
    logic        symbol_dirty;
    logic [3:0]  cycle_count;

    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            symbol_dirty <= 1'b0;
            cycle_count  <= '0;
            chip_cycles  <= '0;
        end else if (flush) begin
            stage_valid  <= '0;
            symbol_dirty <= 1'b0;
            cycle_count  <= '0;
        end else begin
            stage_valid <= {stage_valid[5:1], chip_taken};
            if (stage_valid[2]) begin
                symbol_dirty <= (first_chip ? 1'b0 : symbol_dirty) | window_miss | before_history;
            end

            // Measured strobe to last accumulate
            if (chip_taken) begin
                cycle_count <= 4'd1;
            end else if (cycle_count != 4'd0 && cycle_count != 4'd15) begin
                cycle_count <= cycle_count + 4'd1;
            end
            if (stage_valid[5]) begin
                chip_cycles <= cycle_count + 4'd1;
            end
        end
    end

    always_ff @(posedge gated_clock) begin
        if (chip_taken) begin
            early_position <= early_position_next;
            before_history <= early_unwritten;
            chip_in_symbol <= chip_index[5:0];
            first_chip     <= chip_index[5:0] == 6'd0;
            last_chip      <= chip_index[5:0] == 6'd63;
            if (symbol_strobe) begin
                codes_active   <= codes;
                gains_active   <= gains;
                symbol_current <= symbol_index;
            end
        end
    end

    // Walsh and PN signs per code, pilot is Walsh 0
    always_ff @(posedge gated_clock) begin
        if (stage_valid[1]) begin
            sign_in_phase[0]   <= pn_i;
            sign_quadrature[0] <= pn_q;
            for (int c = 1; c < 5; c++) begin
                sign_in_phase[c]   <= ^(codes_active[6 * c - 6 +: 6] & chip_in_symbol) ^ pn_i;
                sign_quadrature[c] <= ^(codes_active[6 * c - 6 +: 6] & chip_in_symbol) ^ pn_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window, NCO and correlator
    // ------------------------------------------------------------------------

    logic [15:0]        early_sample;
    logic [15:0]        ontime_sample;
    logic [15:0]        late_sample;
    logic signed [7:0]  cosine;
    logic signed [7:0]  sine;
    logic signed [17:0] pilot_i;
    logic signed [17:0] pilot_q;
    logic signed [17:0] early_i;
    logic signed [17:0] early_q;
    logic signed [17:0] late_i;
    logic signed [17:0] late_q;
    logic [143:0]       data_sums;

    finger_window #(
        .FINGER_ID (FINGER_ID)
    ) u_window (
        .clk            (gated_clock),
        .rst_n          (rst_n),
        .flush          (flush),
        .position_valid (stage_valid[1]),
        .early_position (early_position),
        .window_miss    (window_miss),
        .early_sample   (early_sample),
        .ontime_sample  (ontime_sample),
        .late_sample    (late_sample),
        .line_request   (line_request),
        .line_address   (line_address),
        .line_grant     (line_grant),
        .spine_valid    (spine_valid),
        .spine_finger   (spine_finger),
        .spine_line     (spine_line),
        .spine_data     (spine_data)
    );

    nco u_nco (
        .clk       (gated_clock),
        .clear     (restart_now),
        .lookup    (stage_valid[2]),
        .advance   (stage_valid[5]),
        .frequency (frequency),
        .cosine    (cosine),
        .sine      (sine)
    );

    wire symbol_end = stage_valid[6] & last_chip;

    finger_correlator u_correlator (
        .clk               (gated_clock),
        .product_enable    (stage_valid[3]),
        .sum_enable        (stage_valid[4]),
        .accumulate_enable (stage_valid[5]),
        .first_chip        (first_chip),
        .early_sample      (early_sample),
        .ontime_sample     (ontime_sample),
        .late_sample       (late_sample),
        .cosine            (cosine),
        .sine              (sine),
        .pn_i              (pn_i),
        .pn_q              (pn_q),
        .sign_in_phase     (sign_in_phase),
        .sign_quadrature   (sign_quadrature),
        .pilot_i           (pilot_i),
        .pilot_q           (pilot_q),
        .early_i           (early_i),
        .early_q           (early_q),
        .late_i            (late_i),
        .late_q            (late_q),
        .data_sums         (data_sums)
    );

    // ------------------------------------------------------------------------
    // Symbol count since restart and settling
    // ------------------------------------------------------------------------

    logic [15:0] symbols_since_restart;

    wire [16:0] settle_threshold = 17'd1 << gains_active[15:12];
    wire        symbol_settled   = {1'b0, symbols_since_restart} > settle_threshold;
    wire        symbol_counted   = symbol_end & (symbols_since_restart != 16'd0) & ~symbol_dirty;

    // A symbol with a missing line is dropped and the next one starts the count again
    always_ff @(posedge gated_clock or negedge rst_n) begin
        if (!rst_n) begin
            symbols_since_restart <= '0;
            settled               <= 1'b0;
        end else if (flush) begin
            symbols_since_restart <= '0;
            settled               <= 1'b0;
        end else begin
            if (restart_now) begin
                symbols_since_restart <= '0;
            end else if (symbol_end) begin
                if (symbol_dirty || symbols_since_restart == 16'd0) begin
                    symbols_since_restart <= 16'd1;
                end else if (symbols_since_restart != 16'hFFFF) begin
                    symbols_since_restart <= symbols_since_restart + 16'd1;
                end
            end
            settled <= active & symbol_settled;
        end
    end

    always_ff @(posedge gated_clock) begin
        if (symbol_end) begin
            symbol_result <= symbol_current;
        end
    end

    // ------------------------------------------------------------------------
    // Loops
    // ------------------------------------------------------------------------

    logic signed [15:0] estimate_i;
    logic signed [15:0] estimate_q;
    logic               result_ready;

    carrier_loop u_carrier_loop (
        .clk                (gated_clock),
        .rst_n              (rst_n),
        .flush              (flush),
        .cancel             (restart_now),
        .start              (symbol_counted),
        .pilot_i            (pilot_i),
        .pilot_q            (pilot_q),
        .proportional_shift (gains_active[3:0]),
        .integral_shift     (gains_active[7:4]),
        .frequency          (frequency),
        .loop_cycles        (carrier_cycles)
    );

    code_loop u_code_loop (
        .clk              (gated_clock),
        .rst_n            (rst_n),
        .flush            (flush),
        .cancel           (restart_now),
        .start            (symbol_counted),
        .early_i          (early_i),
        .early_q          (early_q),
        .late_i           (late_i),
        .late_q           (late_q),
        .integration_log2 (gains_active[11:8]),
        .delay            (delay_now),
        .reference        (reference_finger == FINGER_NUMBER),
        .move_valid       (move_valid),
        .move_delay       (move_delay),
        .at_limit         (at_limit),
        .move_early       (move_early),
        .move_late        (move_late),
        .timing_valid     (timing_valid),
        .timing_error     (timing_error),
        .timing_log2      (timing_log2)
    );

    pilot_filter u_pilot_filter (
        .clk            (gated_clock),
        .rst_n          (rst_n),
        .flush          (flush),
        .start          (symbol_counted),
        .load           (symbols_since_restart == 16'd1),
        .deliver        (symbol_settled),
        .pilot_i        (pilot_i),
        .pilot_q        (pilot_q),
        .filter_shift   (gains_active[15:12]),
        .settled        (settled),
        .lock_threshold (lock_threshold),
        .estimate_i     (estimate_i),
        .estimate_q     (estimate_q),
        .result_ready   (result_ready),
        .pilot_energy   (pilot_energy),
        .lock           (lock)
    );

    // Data sums saturated to 16 bits on the way into the chain
    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
            saturate = value[15:0];
        end else if (value[17]) begin
            saturate = 16'h8000;
        end else begin
            saturate = 16'h7FFF;
        end
    endfunction

    logic [127:0] data_words;

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            data_words[16 * w +: 16] = saturate(data_sums[18 * w +: 18]);
        end
    end

    // ------------------------------------------------------------------------
    // Result chain stage
    // ------------------------------------------------------------------------

    finger_result u_result (
        .clk             (clk),
        .rst_n           (rst_n),
        .enable          (enable),
        .result_ready    (result_ready),
        .result_word     ({symbol_result, data_words, estimate_i, estimate_q}),
        .chain_in_valid  (chain_in_valid),
        .chain_in_data   (chain_in_data),
        .chain_out_valid (chain_out_valid),
        .chain_out_data  (chain_out_data)
    );

endmodule
