// Register ring node and ring-side register file.
module ind_ring #(
  parameter int         NUM_CHANNELS = 8,
  parameter logic [3:0] RING_NODE = 4'h1
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         ring_in_valid,
  input  logic [15:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [15:0]                  ring_out_data,
  output logic                         commit_req,
  input  logic                         commit_ack,
  output ind_pkg::ring_config_t        ring_config,
  output logic [NUM_CHANNELS*46-1:0]   ring_channel_config,
  input  logic [2*NUM_CHANNELS+1:0]    core_status,
  input  logic                         core_reset
);
endmodule
