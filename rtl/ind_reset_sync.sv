// Reset synchronizer with a test-mode bypass from the pin.
module ind_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;  // not scanned
  logic sync_stage2;

  // Both edges of the reset are synchronized, because the scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_pin;
    sync_stage2 <= sync_stage1;
  end

  assign reset = test_mode ? ~rst_n_pin : ~sync_stage2;

endmodule
