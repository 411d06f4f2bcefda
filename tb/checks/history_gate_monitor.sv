`timescale 1ns/1ps

module history_gate_monitor #(
  parameter int IDLE_LIMIT = 16       // idle cycles in which the gate stays open
) (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic sq_valid,
  input logic enable,
  input logic test_enable
);

  localparam int MAX_REPORTED = 10;

  int idle_cycles = 0;                // cycles since sq_valid or reset was last high
  bit started = 1'b0;
  bit was_closed = 1'b0;
  int cycles = 0;
  int reset_cycles = 0;
  int closed_cycles = 0;
  int closings = 0;
  int reopenings = 0;
  int errors = 0;

  // REFERENCE AND CHECK
  // Sampled mid-cycle, where the registered reset and valid that drive the enable have settled.
  always @(negedge clk) begin
    bit expected;
    bit closed;

    if (!started && reset === 1'b1)
      started = 1'b1;
    if (started) begin
      closed = !reset && !sq_valid && idle_cycles >= IDLE_LIMIT;
      expected = scan_en || !closed;
      cycles++;
      if ($isunknown({reset, sq_valid, scan_en, enable, test_enable})) begin
        errors++;
        if (errors <= MAX_REPORTED)
          $error("HISTORY GATE cycle %0d: unknown value, reset %b sq_valid %b enable %b test_enable %b",
                 cycles, reset, sq_valid, enable, test_enable);
      end else if ((enable || test_enable) != expected || test_enable != scan_en) begin
        errors++;
        if (errors <= MAX_REPORTED)
          $error("HISTORY GATE cycle %0d: enable %b test_enable %b, expected %b after %0d idle cycles (reset %b sq_valid %b)",
                 cycles, enable, test_enable, expected, idle_cycles, reset, sq_valid);
      end

      // COUNTS
      if (reset)
        reset_cycles++;
      if (closed) begin
        closed_cycles++;
        if (!was_closed)
          closings++;
      end else if (was_closed && sq_valid) begin
        reopenings++;
      end
      was_closed = closed;

      if (reset || sq_valid)
        idle_cycles = 0;
      else if (idle_cycles < IDLE_LIMIT)
        idle_cycles++;
    end
  end

  final
    $display("HISTORY GATE cycles %0d reset %0d closed %0d closings %0d reopenings %0d errors %0d",
             cycles, reset_cycles, closed_cycles, closings, reopenings, errors);

endmodule

bind ind_envelope history_gate_monitor u_history_gate_monitor (
  .clk         (clk),
  .reset       (reset),
  .scan_en     (scan_en),
  .sq_valid    (sq_valid),
  .enable      (history_enable),
  .test_enable (u_history_gate.test_enable)
);
