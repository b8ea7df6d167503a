// ----------------------------------------------------------------------------
// carrier_loop_checker.sv    Pilot dump to NCO word latency per finger
// ----------------------------------------------------------------------------

package carrier_loop_results;

  int bound;
  int measured;
  int unchanged;
  int abandoned;
  int largest;

endpackage

module carrier_loop_checker #(
  parameter int FINGER_ID = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               restart,
  input  logic               dump,
  input  logic signed [17:0] pilot_i,
  input  logic signed [17:0] pilot_q,
  input  logic [15:0]        gains,
  input  logic [31:0]        frequency
);

  timeunit 1ns;
  timeprecision 1ps;

  // A late word is still waited for up to here, so that the figure shows
  // how late it came rather than only that it missed the limit
  localparam int WAIT_CYCLES = 48;

  initial carrier_loop_results::bound++;

  // ==========================================================================
  // Loop arithmetic of the specification
  // ==========================================================================

  logic [31:0] integral;
  bit          integral_known;

  function automatic logic signed [31:0] error_word(input logic signed [17:0] in_phase,
                                                    input logic signed [17:0] quadrature);
    logic signed [17:0] clamped;

    clamped = quadrature;
    if (clamped > 18'sd32767) clamped = 18'sd32767;
    if (clamped < -18'sd32767) clamped = -18'sd32767;
    if (in_phase < 0) clamped = -clamped;
    return 32'(clamped) <<< 16;
  endfunction

  // ==========================================================================
  // Measurement
  // ==========================================================================

  bit          pending;
  bit          value_known;
  int          age;
  logic [31:0] word_before;
  logic [31:0] word_expected;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pending        = 1'b0;
      integral_known = 1'b0;
    end else if (restart === 1'b1) begin
      // The restart clears the integral and the word, and a sequence in
      // flight is cancelled with them
      if (pending) carrier_loop_results::abandoned++;
      pending        = 1'b0;
      integral       = '0;
      integral_known = 1'b1;
    end else if (enable !== 1'b1) begin
      if (pending) begin
        carrier_loop_results::abandoned++;
        integral_known = 1'b0;
      end
      pending = 1'b0;
    end else begin
      if (pending) begin
        age++;
        if (frequency !== word_before) begin
          if (value_known && frequency !== word_expected) begin
            $error("carrier loop, finger %0d: NCO word 0x%08h after the pilot dump, expected 0x%08h",
                   FINGER_ID, frequency, word_expected);
          end
          carrier_loop_results::measured++;
          if (age > carrier_loop_results::largest) carrier_loop_results::largest = age;
          pending = 1'b0;
        end else if (value_known && word_expected === word_before && age >= WAIT_CYCLES) begin
          carrier_loop_results::unchanged++;
          pending = 1'b0;
        end else if (age >= WAIT_CYCLES) begin
          $error("carrier loop, finger %0d: no NCO write within %0d cycles of the pilot dump",
                 FINGER_ID, WAIT_CYCLES);
          pending = 1'b0;
        end
      end

      if (dump === 1'b1) begin
        if (pending) begin
          $error("carrier loop, finger %0d: pilot dump while the previous one is unanswered", FINGER_ID);
        end
        pending     = 1'b1;
        age         = 0;
        word_before = frequency;
        value_known = integral_known;
        if (integral_known) begin
          integral      = integral + 32'(error_word(pilot_i, pilot_q) >>> gains[7:4]);
          word_expected = integral + 32'(error_word(pilot_i, pilot_q) >>> gains[3:0]);
        end
      end
    end
  end

endmodule

// Netlist benches keep the RTL finger out of the design, so this binds to
// nothing there and the run reports the checker as absent
bind finger carrier_loop_checker #(
  .FINGER_ID (FINGER_ID)
) carrier_loop_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .enable    (enable),
  .restart   (restart_now),
  .dump      (symbol_counted),
  .pilot_i   (pilot_i),
  .pilot_q   (pilot_q),
  .gains     (gains_active),
  .frequency (frequency)
);
