// Commit handshake and core-side shadow registers.
module ind_shadow #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         commit_req,
  output logic                         commit_ack,
  input  ind_pkg::ring_config_t        ring_config,
  input  logic [NUM_CHANNELS*46-1:0]   ring_channel_config,
  output logic [5:0]                   cfg_guard,
  output logic [7:0]                   cfg_holdoff,
  output logic [7:0]                   cfg_ratio,
  output logic [4:0]                   cfg_iir_shift,
  output logic [11:0]                  cfg_k,
  output logic [NUM_CHANNELS-1:0]      cfg_ch_enable,
  output logic [NUM_CHANNELS*8-1:0]    cfg_ch_span,
  output logic [NUM_CHANNELS*13-1:0]   cfg_ch_delay,
  output logic [NUM_CHANNELS*24-1:0]   cfg_ch_phase_inc,
  input  logic                         impulse_event,
  input  logic                         burst_event,
  input  logic [NUM_CHANNELS-1:0]      ch_miss_event,
  input  logic [NUM_CHANNELS-1:0]      ch_unwritten_event,
  output logic [2*NUM_CHANNELS+1:0]    core_status
);
endmodule
