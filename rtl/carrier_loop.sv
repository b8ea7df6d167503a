// ============================================================================
// carrier_loop.sv
// Pilot phase error to NCO frequency word
// ============================================================================

module carrier_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               flush,
    input  logic               cancel,
    input  logic               start,
    input  logic signed [17:0] pilot_i,
    input  logic signed [17:0] pilot_q,
    input  logic [3:0]         proportional_shift,
    input  logic [3:0]         integral_shift,
    output logic [31:0]        frequency,
    output logic [3:0]         loop_cycles
);

    logic               error_valid;
    logic               frequency_write;
    logic               step_valid;
    logic               integral_valid;
    logic signed [15:0] clamped_error;
    logic               error_negate;
    logic               step_negate;
    logic [3:0]         proportional_shift_held;
    logic [3:0]         integral_shift_held;
    logic signed [31:0] step;
    logic [31:0]        integral;
    logic [3:0]         cycle_count;

    // Error sign(P_i) * P_q with P_q clamped to +-32767, so the sign can follow the shift exactly
    wire               clamp_high    = ~pilot_q[17] & (pilot_q[16:15] != 2'b00);
    wire               clamp_low     = pilot_q[17] & ((pilot_q[16:15] != 2'b11) | (pilot_q[14:0] == 15'd0));
    wire signed [15:0] clamped_next  = clamp_high ? 16'sh7FFF
                                     : clamp_low ? -16'sh7FFF
                                     : pilot_q[15:0];
    wire signed [31:0] error_aligned = {clamped_error, 16'h0000};
    wire [3:0]         step_shift    = step_valid ? proportional_shift_held : integral_shift_held;
    wire [31:0]        step_term     = step ^ {32{step_negate}};
    wire [31:0]        loop_sum      = integral + step_term + 32'(step_negate);
    wire               loop_stop     = cancel | flush;

    // Fixed four-cycle sequence, one adder for integral and frequency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid     <= 1'b0;
            step_valid      <= 1'b0;
            integral_valid  <= 1'b0;
            frequency_write <= 1'b0;
            frequency       <= '0;
        end else if (flush | cancel) begin
            error_valid     <= 1'b0;
            step_valid      <= 1'b0;
            integral_valid  <= 1'b0;
            frequency_write <= 1'b0;
            if (cancel) begin
                frequency <= '0;
            end
        end else begin
            error_valid     <= start;
            step_valid      <= error_valid;
            integral_valid  <= step_valid;
            frequency_write <= integral_valid;
            if (integral_valid) begin
                frequency <= loop_sum;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            clamped_error           <= clamped_next;
            error_negate            <= pilot_i[17];
            proportional_shift_held <= proportional_shift;
            integral_shift_held     <= integral_shift;
        end
        if (error_valid | step_valid) begin
            step <= error_aligned >>> step_shift;
        end
        if (error_valid) begin
            step_negate <= error_negate;
        end
        if (cancel) begin
            integral <= '0;
        end else if (step_valid) begin
            integral <= loop_sum;
        end
    end

    // Measured pilot dump to frequency write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
            loop_cycles <= '0;
        end else begin
            if (start & ~loop_stop) begin
                cycle_count <= 4'd1;
            end else if (loop_stop) begin
                cycle_count <= 4'd0;
            end else if (cycle_count != 4'd0 && cycle_count != 4'd15) begin
                cycle_count <= cycle_count + 4'd1;
            end
            if (frequency_write) begin
                loop_cycles <= cycle_count;
            end
        end
    end

    // Pilot dump to frequency write in four cycles, inside the six allowed
    dump_to_frequency : assert property (
        @(posedge clk) disable iff (!rst_n)
        ($past(start & ~loop_stop, 4) & ~$past(loop_stop, 3) & ~$past(loop_stop, 2) & ~$past(loop_stop, 1))
        |-> frequency_write
    );

    // Every dump not stopped is answered by a write within six cycles
    dump_to_frequency_bound : assert property (
        @(posedge clk) disable iff (!rst_n)
        ($past(start & ~loop_stop, 6) & ~$past(loop_stop, 5) & ~$past(loop_stop, 4) & ~$past(loop_stop, 3)
         & ~$past(loop_stop, 2) & ~$past(loop_stop, 1))
        |-> ($past(frequency_write, 5) | $past(frequency_write, 4) | $past(frequency_write, 3)
             | $past(frequency_write, 2) | $past(frequency_write, 1) | frequency_write)
    );

endmodule
