// Reset synchronizer with a test-mode bypass from the pin.
module ind_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;  // not scanned
  logic sync_stage2;
  logic functional_mode;

  // Both edges of the reset are synchronized, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1;
  end

  // BYPASS
  // The bypass is built from cells so that synthesis cannot add a redundant term through which
  // the raw pin would reach the registers while test_mode is held low.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AOI22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (functional_mode),
    .B2 (sync_stage2),
    .Y  (reset)
  );

endmodule
