// Sample delay line with guard and hold-off blanking.
module ind_blanker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [3:0]  impulse_flag,
  input  logic [5:0]  cfg_guard,
  input  logic [7:0]  cfg_holdoff,
  output logic [3:0]  final_blank,
  output logic        blk_valid,
  output logic [47:0] blk_data
);
endmodule
