// Envelope monitor that holds every IIR update of the average to A + floor((X - A) / 2^s).
`timescale 1ns/1ps

module average_monitor #(
  parameter int NEAR = 8              // partial power within this many units of the threshold
) (
  input logic        clk,
  input logic        reset,
  input logic        average_loaded,
  input logic [4:0]  iir_shift,
  input logic [37:0] target,
  input logic [37:0] average,
  input logic        threshold_armed,
  input logic [25:0] threshold,
  input logic [21:0] partial_power_0,
  input logic [21:0] partial_power_1,
  input logic [21:0] partial_power_2,
  input logic [21:0] partial_power_3
);

  localparam int MAX_REPORTED = 10;

  bit                pending = 1'b0;
  logic [37:0]       expected;
  logic signed [39:0] difference;
  int                cycles = 0;
  int                updates = 0;
  int                near_cycles = 0;
  int                errors = 0;

  function automatic bit near(logic [21:0] power);
    int gap;
    gap = int'(power) - int'(threshold);
    return gap <= NEAR && gap >= -NEAR;
  endfunction

  // REFERENCE AND CHECK
  // Sampled mid-cycle. An update seen in one cycle is compared with the average of the next.
  always @(negedge clk) begin
    cycles++;
    if (pending) begin
      updates++;
      if (average !== expected) begin
        errors++;
        if (errors <= MAX_REPORTED)
          $error("AVERAGE cycle %0d: average 0x%h, expected 0x%h", cycles, average, expected);
      end
    end

    pending = 1'b0;
    if (reset === 1'b0 && average_loaded === 1'b1) begin
      difference = $signed({2'b00, target}) - $signed({2'b00, average});
      expected = 38'($signed({2'b00, average}) + (difference >>> iir_shift));
      pending = 1'b1;
    end

    // COUNTS
    if (reset === 1'b0 && threshold_armed === 1'b1
        && (near(partial_power_0) || near(partial_power_1) || near(partial_power_2) || near(partial_power_3)))
      near_cycles++;
  end

  final
    $display("AVERAGE cycles %0d updates %0d near %0d errors %0d", cycles, updates, near_cycles, errors);

endmodule

bind ind_envelope average_monitor u_average_monitor (
  .clk             (clk),
  .reset           (reset),
  .average_loaded  (average_loaded),
  .iir_shift       (iir_shift),
  .target          (target),
  .average         (average),
  .threshold_armed (threshold_armed),
  .threshold       (threshold),
  .partial_power_0 (partial_power[0]),
  .partial_power_1 (partial_power[1]),
  .partial_power_2 (partial_power[2]),
  .partial_power_3 (partial_power[3])
);
