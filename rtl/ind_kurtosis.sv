// Windowed kurtosis detector for burst noise.
module ind_kurtosis (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [63:0] sq_q,
  input  logic [11:0] cfg_k,
  output logic        burst_flag,
  output logic        burst_flag_valid,
  output logic        burst_event
);
endmodule
