// Channel aligner: code widening, map write and read-back, erasure output.
module ind_aligner #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  code_pair,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_span,
  input  logic [12:0] cfg_delay,
  input  logic [23:0] cfg_phase_inc,
  input  logic        ch_strobe,
  output logic [1:0]  ch_erasure,
  output logic        ch_erasure_valid,
  output logic        miss_event,
  output logic        unwritten_event,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);
endmodule
