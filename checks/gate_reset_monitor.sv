// Clock gate monitor that holds every gate open while its domain's reset is asserted.
`timescale 1ns/1ps

module gate_reset_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  localparam int MAX_REPORTED = 4;

  string path;
  bit    ring_domain;
  bit    exempt;
  logic  reset;
  logic  previous_reset = 1'bx;
  int    reset_cycles = 0;
  int    errors = 0;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // DOMAIN
  // Gates inside the ring node belong to ring_clk, all others to core_clk. The map SRAM gates follow the chip
  // enable alone (the specification's exception) and are only counted.
  initial begin
    path = $sformatf("%m");
    ring_domain = contains(path, ".u_ring.");
    exempt = contains(path, ".u_map_ram.");
  end

  assign reset = ring_domain ? jawfish_ind.ring_reset : jawfish_ind.core_reset;

  // CHECK
  // Made mid-cycle from the second cycle of a reset on, once the reset has cleared the enable's own registers.
  always @(negedge clk) begin
    if (reset === 1'b1 && previous_reset === 1'b1 && !exempt) begin
      reset_cycles++;
      if (enable !== 1'b1) begin
        errors++;
        if (errors <= MAX_REPORTED)
          $error("GATE RESET %s: enable %b in reset", path, enable);
      end
    end
    previous_reset = reset;
  end

  final
    $display("GATE RESET %s domain %s exempt %0d reset cycles %0d errors %0d", path,
             ring_domain ? "ring" : "core", exempt, reset_cycles, errors);

endmodule

bind ind_clock_gate gate_reset_monitor u_gate_reset_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
