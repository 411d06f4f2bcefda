// Four 12x12 squarers shared by both detectors.
module ind_square (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        sq_valid,
  output logic [63:0] sq_q
);
endmodule
