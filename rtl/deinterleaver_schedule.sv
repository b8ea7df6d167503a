// ----------------------------------------------------------------------------
// deinterleaver_schedule.sv    Branch, row and symbol arithmetic per word
// ----------------------------------------------------------------------------

module deinterleaver_schedule (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] symbol,
  input  logic [4:0]  branches,
  input  logic [12:0] unit_delay,
  output logic        done,
  output logic [3:0]  branch,
  output logic [16:0] in_row,
  output logic [8:0]  out_row,
  output logic [23:0] out_symbol,
  output logic [23:0] stored_symbol,
  output logic [16:0] ahead_row,
  output logic [23:0] ahead_last_symbol
);

  // Rows of common delay and of read lead
  localparam int EXTRA_ROWS = 18;
  localparam int LEAD_ROWS  = 2;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    MULTIPLY_ROWS,
    MULTIPLY_SYMBOLS,
    SUBTRACT,
    OFFSET,
    AHEAD
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic [4:0]  divisor;
  logic [23:0] dividend;
  logic [3:0]  remainder;
  logic [4:0]  shifted;
  logic [4:0]  multiplier;
  logic [23:0] multiplicand;
  logic [23:0] accumulator;
  logic [23:0] delay_rows;
  logic [23:0] start_symbol;
  logic [23:0] extra_symbols;
  logic [23:0] ahead_symbols;
  logic [23:0] quotient;
  logic [23:0] output_row;
  logic [23:0] lead_row;
  logic [16:0] unit_rows;
  logic [16:0] total_rows;
  logic [23:0] total_symbols;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Branch counts outside 1..16 are taken as the nearest legal value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= 5'd1;
    end else if (state == IDLE) begin
      if (branches == 5'd0) begin
        divisor <= 5'd1;
      end else if (branches > 5'd16) begin
        divisor <= 5'd16;
      end else begin
        divisor <= branches;
      end
    end
  end

  // Every word is delayed by B ((B - 1) U + 18) symbols in all, so the
  // coded index is the input symbol less this constant, whatever the branch.
  // The product and the sum take a cycle each to meet timing from the
  // register file, which DI_SHAPE writes only while run is 0.
  always_ff @(posedge clk) begin
    extra_symbols <= 24'(divisor) * 24'(EXTRA_ROWS);
    ahead_symbols <= 24'(divisor) * 24'(16 + LEAD_ROWS - 1);
    unit_rows     <= 17'(divisor - 5'd1) * 17'(unit_delay);
    total_rows    <= unit_rows + 17'(EXTRA_ROWS);
    total_symbols <= 24'(divisor) * 24'(total_rows);
  end

  assign shifted = {remainder[3:0], dividend[23]};

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
            count <= 5'd23;
          end
        end
        DIVIDE: begin
          count <= count - 1'b1;
          if (count == 5'd0) begin
            state <= MULTIPLY_ROWS;
            count <= 5'd3;
          end
        end
        MULTIPLY_ROWS: begin
          count <= count - 1'b1;
          if (count == 5'd0) begin
            state <= MULTIPLY_SYMBOLS;
            count <= 5'd4;
          end
        end
        MULTIPLY_SYMBOLS: begin
          count <= count - 1'b1;
          if (count == 5'd0) begin
            state <= SUBTRACT;
          end
        end
        SUBTRACT: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= AHEAD;
        end
        AHEAD: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // Restoring division of the symbol by the branch count, then
  // (branches - 1 - branch) * unit_delay rows and that times branches symbols.
  // The stored symbol is the input symbol of the word read out, which the
  // prefetch and the restart check compare against.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          dividend     <= symbol;
          start_symbol <= symbol;
          remainder    <= '0;
        end
      end
      DIVIDE: begin
        if (shifted >= divisor) begin
          remainder <= 4'(shifted - divisor);
          dividend  <= {dividend[22:0], 1'b1};
        end else begin
          remainder <= shifted[3:0];
          dividend  <= {dividend[22:0], 1'b0};
        end
        if (count == 5'd0) begin
          multiplier   <= divisor - 5'd1 - (shifted >= divisor ? shifted - divisor : shifted);
          multiplicand <= 24'(unit_delay);
          accumulator  <= '0;
        end
      end
      MULTIPLY_ROWS: begin
        if (multiplier[0]) begin
          accumulator <= accumulator + multiplicand;
        end
        multiplier   <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
        if (count == 5'd0) begin
          delay_rows   <= multiplier[0] ? accumulator + multiplicand : accumulator;
          multiplier   <= divisor;
          multiplicand <= multiplier[0] ? accumulator + multiplicand : accumulator;
          accumulator  <= '0;
        end
      end
      MULTIPLY_SYMBOLS: begin
        if (multiplier[0]) begin
          accumulator <= accumulator + multiplicand;
        end
        multiplier   <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
      end
      SUBTRACT: begin
        branch        <= remainder;
        quotient      <= dividend;
        output_row    <= dividend - delay_rows;
        stored_symbol <= start_symbol - accumulator;
        out_symbol    <= start_symbol - total_symbols;
      end
      OFFSET: begin
        output_row    <= output_row - 24'(EXTRA_ROWS);
        stored_symbol <= stored_symbol - extra_symbols;
      end
      AHEAD: begin
        lead_row          <= output_row + 24'(LEAD_ROWS);
        ahead_last_symbol <= stored_symbol + ahead_symbols;
      end
      default: begin
      end
    endcase
  end

  // Rows wrap with the 131,072-row ring of each branch
  assign in_row    = quotient[16:0];
  assign out_row   = output_row[8:0];
  assign ahead_row = lead_row[16:0];

  logic unused_rows;

  assign unused_rows = ^{quotient[23:17], output_row[23:9], lead_row[23:17]};

endmodule
