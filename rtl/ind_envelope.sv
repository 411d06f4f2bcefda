// Sliding-power envelope detector with a slow IIR reference.
module ind_envelope (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sq_valid,
  input  logic [63:0] sq_q,
  input  logic [7:0]  cfg_ratio,
  input  logic [4:0]  cfg_iir_shift,
  output logic [3:0]  impulse_flag,
  output logic        impulse_event
);
endmodule
