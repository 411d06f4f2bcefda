// Per-pair code stream, held until the window's burst decision is known.
module ind_code (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [3:0] final_blank,
  input  logic       burst_flag,
  input  logic       burst_flag_valid,
  output logic [3:0] code_pair
);
endmodule
