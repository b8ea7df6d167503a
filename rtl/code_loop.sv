// ============================================================================
// code_loop.sv
// Early-late delay tracking over whole symbols
// ============================================================================

module code_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               flush,
    input  logic               cancel,
    input  logic               start,
    input  logic signed [17:0] early_i,
    input  logic signed [17:0] early_q,
    input  logic signed [17:0] late_i,
    input  logic signed [17:0] late_q,
    input  logic [3:0]         integration_log2,
    input  logic [11:0]        delay,
    input  logic               reference,
    output logic               move_valid,
    output logic [11:0]        move_delay,
    output logic               at_limit,
    output logic               move_early,
    output logic               move_late,
    output logic               timing_valid,
    output logic signed [11:0] timing_error,
    output logic [3:0]         timing_log2
);

    localparam logic [11:0] DELAY_MIN = 12'd24;
    localparam logic [11:0] DELAY_MAX = 12'd4064;

    localparam logic [3:0] IDLE          = 4'd0;
    localparam logic [3:0] EARLY_ORDER   = 4'd1;
    localparam logic [3:0] EARLY_ADD     = 4'd2;
    localparam logic [3:0] EARLY_SCALE   = 4'd3;
    localparam logic [3:0] EARLY_SUM     = 4'd4;
    localparam logic [3:0] LATE_ORDER    = 4'd5;
    localparam logic [3:0] LATE_ADD      = 4'd6;
    localparam logic [3:0] LATE_SCALE    = 4'd7;
    localparam logic [3:0] LATE_SUM      = 4'd8;
    localparam logic [3:0] LATE_TRIPLE   = 4'd9;
    localparam logic [3:0] EARLY_COMPARE = 4'd10;
    localparam logic [3:0] LATE_COMPARE  = 4'd11;
    localparam logic [3:0] DECIDE        = 4'd12;

    logic [3:0]  step;
    logic [3:0]  log2_held;
    logic        decide_early;
    logic        decide_late;
    logic [21:0] work;
    logic [17:0] other;
    logic [17:0] late_absolute_i;
    logic [17:0] late_absolute_q;
    logic [19:0] early_sum;
    logic [19:0] late_sum;
    logic [15:0] symbol_count;

    function automatic logic [17:0] absolute(input logic signed [17:0] value);
        absolute = value[17] ? 18'(-value) : 18'(value);
    endfunction

    wire [16:0] count_next  = 17'(symbol_count) + 17'd1;
    wire        period_done = count_next >= (17'd1 << log2_held);
    wire        work_larger = work[17:0] > other;
    wire [19:0] sum_operand = (step == EARLY_COMPARE) ? early_sum : late_sum;
    wire [21:0] triple      = 22'(sum_operand) + {1'b0, sum_operand, 1'b0};

    // One magnitude path for early then late: |x| = max + min/2, scaled by the period
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step         <= IDLE;
            symbol_count <= '0;
        end else if (flush | cancel) begin
            step         <= IDLE;
            symbol_count <= '0;
        end else begin
            case (step)
                IDLE: begin
                    if (start) begin
                        step <= EARLY_ORDER;
                    end
                end
                LATE_SUM: begin
                    symbol_count <= period_done ? 16'd0 : count_next[15:0];
                    step         <= period_done ? LATE_TRIPLE : IDLE;
                end
                DECIDE: begin
                    step <= IDLE;
                end
                default: begin
                    step <= step + 4'd1;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (step)
            IDLE: begin
                if (start) begin
                    work            <= 22'(absolute(early_i));
                    other           <= absolute(early_q);
                    late_absolute_i <= absolute(late_i);
                    late_absolute_q <= absolute(late_q);
                    log2_held       <= integration_log2;
                end
            end
            EARLY_ORDER, LATE_ORDER: begin
                work  <= work_larger ? work : 22'(other);
                other <= work_larger ? other : work[17:0];
            end
            EARLY_ADD, LATE_ADD: begin
                work <= work + 22'(other[17:1]);
            end
            EARLY_SCALE, LATE_SCALE: begin
                work <= work >> log2_held;
            end
            EARLY_SUM: begin
                work  <= 22'(late_absolute_i);
                other <= late_absolute_q;
            end
            LATE_TRIPLE: begin
                work <= triple;
            end
            EARLY_COMPARE: begin
                decide_early <= 22'(early_sum) > work;
                work         <= triple;
            end
            LATE_COMPARE: begin
                decide_late <= 22'(late_sum) > work;
            end
            default: begin
            end
        endcase
    end

    // Period sums
    always_ff @(posedge clk) begin
        if (flush | cancel | step == DECIDE) begin
            early_sum <= '0;
            late_sum  <= '0;
        end else if (step == EARLY_SUM) begin
            early_sum <= early_sum + work[19:0];
        end else if (step == LATE_SUM) begin
            late_sum <= late_sum + work[19:0];
        end
    end

    wire decision_valid = step == DECIDE;

    // Move, limit or timebase steering
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_valid <= 1'b0;
            move_early <= 1'b0;
            move_late  <= 1'b0;
            at_limit   <= 1'b0;
            move_delay <= DELAY_MIN;
        end else if (flush | cancel) begin
            move_valid <= 1'b0;
            move_early <= 1'b0;
            move_late  <= 1'b0;
            at_limit   <= 1'b0;
        end else begin
            move_valid <= 1'b0;
            move_early <= 1'b0;
            move_late  <= 1'b0;
            if (decision_valid & reference) begin
                move_early <= decide_early;
                move_late  <= decide_late;
            end else if (decision_valid & decide_early) begin
                if (delay >= DELAY_MAX) begin
                    at_limit <= 1'b1;
                end else begin
                    move_valid <= 1'b1;
                    move_delay <= delay + 12'd1;
                end
            end else if (decision_valid & decide_late) begin
                if (delay <= DELAY_MIN) begin
                    at_limit <= 1'b1;
                end else begin
                    move_valid <= 1'b1;
                    move_delay <= delay - 12'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Release discriminator
    // ------------------------------------------------------------------------

    function automatic logic [19:0] absolute_total(input logic signed [19:0] value);
        absolute_total = value[19] ? 20'(-value) : 20'(value);
    endfunction

    function automatic logic [19:0] magnitude(input logic [19:0] a, input logic [19:0] b);
        magnitude = (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    // Restoring division of |E - L| by E + L, one bit per cycle
    localparam int QUOTIENT_BITS = 11;

    logic [20:0] early_magnitude;
    logic [20:0] late_magnitude;
    logic [21:0] remainder;
    logic [20:0] divisor;
    logic [10:0] quotient;
    logic [3:0]  divide_count;
    logic [2:0]  divide_phase;
    logic [21:0] difference;
    logic        early_larger;
    logic        reference_held;

    localparam logic [2:0] DIVIDE_IDLE      = 3'd0;
    localparam logic [2:0] DIVIDE_ABSOLUTE  = 3'd1;
    localparam logic [2:0] DIVIDE_MAGNITUDE = 3'd2;
    localparam logic [2:0] DIVIDE_LOAD      = 3'd3;
    localparam logic [2:0] DIVIDE_SIGN      = 3'd4;
    localparam logic [2:0] DIVIDE_RUN       = 3'd5;

    // Complex sums of the period, each dump scaled like the magnitude sums.
    // The scaling shift is registered ahead of the add.
    logic signed [17:0] early_scaled_i;
    logic signed [17:0] early_scaled_q;
    logic signed [17:0] late_scaled_i;
    logic signed [17:0] late_scaled_q;
    logic               scaled_valid;
    logic signed [19:0] early_total_i;
    logic signed [19:0] early_total_q;
    logic signed [19:0] late_total_i;
    logic signed [19:0] late_total_q;

    always_ff @(posedge clk) begin
        if (step == IDLE && start) begin
            early_scaled_i <= early_i >>> integration_log2;
            early_scaled_q <= early_q >>> integration_log2;
            late_scaled_i  <= late_i >>> integration_log2;
            late_scaled_q  <= late_q >>> integration_log2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaled_valid <= 1'b0;
        end else begin
            scaled_valid <= step == IDLE && start && !(flush | cancel);
        end
    end

    // The sums turn into absolute values in place after the decision and
    // clear before the next symbol, which starts hundreds of cycles later.
    always_ff @(posedge clk) begin
        if (flush | cancel | divide_phase == DIVIDE_MAGNITUDE) begin
            early_total_i <= '0;
            early_total_q <= '0;
            late_total_i  <= '0;
            late_total_q  <= '0;
        end else if (divide_phase == DIVIDE_ABSOLUTE) begin
            early_total_i <= 20'(absolute_total(early_total_i));
            early_total_q <= 20'(absolute_total(early_total_q));
            late_total_i  <= 20'(absolute_total(late_total_i));
            late_total_q  <= 20'(absolute_total(late_total_q));
        end else if (scaled_valid) begin
            early_total_i <= early_total_i + 20'(early_scaled_i);
            early_total_q <= early_total_q + 20'(early_scaled_q);
            late_total_i  <= late_total_i + 20'(late_scaled_i);
            late_total_q  <= late_total_q + 20'(late_scaled_q);
        end
    end

    wire [20:0] remainder_less = 21'(remainder - {1'b0, divisor});
    wire        quotient_bit   = remainder >= {1'b0, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_phase <= DIVIDE_IDLE;
            divide_count <= '0;
            timing_valid <= 1'b0;
        end else if (flush | cancel) begin
            divide_phase <= DIVIDE_IDLE;
            timing_valid <= 1'b0;
        end else begin
            timing_valid <= 1'b0;
            case (divide_phase)
                DIVIDE_IDLE: begin
                    if (decision_valid) begin
                        divide_phase <= DIVIDE_ABSOLUTE;
                    end
                end
                DIVIDE_ABSOLUTE: begin
                    divide_phase <= DIVIDE_MAGNITUDE;
                end
                DIVIDE_MAGNITUDE: begin
                    divide_phase <= DIVIDE_LOAD;
                end
                DIVIDE_LOAD: begin
                    divide_phase <= DIVIDE_SIGN;
                end
                DIVIDE_SIGN: begin
                    divide_phase <= DIVIDE_RUN;
                    divide_count <= 4'(QUOTIENT_BITS - 1);
                end
                default: begin
                    divide_count <= divide_count - 4'd1;
                    if (divide_count == 4'd0) begin
                        divide_phase <= DIVIDE_IDLE;
                        timing_valid <= reference_held;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (divide_phase)
            DIVIDE_IDLE: begin
                if (decision_valid) begin
                    reference_held <= reference;
                    timing_log2    <= log2_held;
                end
            end
            DIVIDE_MAGNITUDE: begin
                early_magnitude <= 21'(magnitude(early_total_i, early_total_q));
                late_magnitude  <= 21'(magnitude(late_total_i, late_total_q));
            end
            DIVIDE_LOAD: begin
                divisor    <= early_magnitude + late_magnitude;
                difference <= 22'(early_magnitude) - 22'(late_magnitude);
            end
            DIVIDE_SIGN: begin
                early_larger <= !difference[21];
                remainder    <= difference[21] ? 22'(-difference) : difference;
                quotient     <= '0;
            end
            default: begin
                quotient  <= {quotient[9:0], quotient_bit};
                remainder <= quotient_bit ? {remainder_less[20:0], 1'b0} : {remainder[20:0], 1'b0};
            end
        endcase
    end

    // An empty period gives no estimate
    assign timing_error = divisor == '0 ? '0
                        : early_larger ? 12'(quotient) : -12'(quotient);

endmodule
