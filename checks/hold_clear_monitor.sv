// Aligner monitor that holds both hold counts at zero after every reset edge.
`timescale 1ns/1ps

module hold_clear_monitor (
  input logic        clk,
  input logic        reset,
  input logic [11:0] impulse_hold,
  input logic [11:0] burst_hold
);

  localparam int MAX_REPORTED = 4;

  bit edge_reset = 1'b0;
  int reset_edges = 0;
  int loaded = 0;                     // reset edges that met a known count above zero
  int errors = 0;

  // Read at the edge, before the registers take their new values.
  always @(posedge clk) begin
    edge_reset = reset === 1'b1;
    if (edge_reset) begin
      reset_edges++;
      if (!$isunknown({impulse_hold, burst_hold}) && (impulse_hold != 12'd0 || burst_hold != 12'd0))
        loaded++;
    end
  end

  always @(negedge clk) begin
    if (edge_reset && (impulse_hold !== 12'd0 || burst_hold !== 12'd0)) begin
      errors++;
      if (errors <= MAX_REPORTED)
        $error("HOLD CLEAR %m: hold counts %h %h after a reset edge", impulse_hold, burst_hold);
    end
  end

  final
    $display("HOLD CLEAR %m reset edges %0d loaded %0d errors %0d", reset_edges, loaded, errors);

endmodule

bind ind_aligner hold_clear_monitor u_hold_clear_monitor (
  .clk          (clk),
  .reset        (reset),
  .impulse_hold (hold_count[0]),
  .burst_hold   (hold_count[1])
);
