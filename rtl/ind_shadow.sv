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
  input  logic [NUM_CHANNELS*50-1:0]   ring_channel_config,
  output logic [5:0]                   cfg_guard,
  output logic [7:0]                   cfg_holdoff,
  output logic [7:0]                   cfg_ratio,
  output logic [4:0]                   cfg_iir_shift,
  output logic [11:0]                  cfg_k,
  output logic [NUM_CHANNELS-1:0]      cfg_ch_enable,
  output logic [NUM_CHANNELS*12-1:0]   cfg_ch_span,
  output logic [NUM_CHANNELS*13-1:0]   cfg_ch_delay,
  output logic [NUM_CHANNELS*24-1:0]   cfg_ch_phase_inc,
  input  logic                         impulse_event,
  input  logic                         burst_event,
  input  logic [NUM_CHANNELS-1:0]      ch_miss_event,
  input  logic [NUM_CHANNELS-1:0]      ch_unwritten_event,
  output logic [2*NUM_CHANNELS+1:0]    core_status
);

  // HANDSHAKE
  // The request synchronizer keeps sampling through a core reset, so that a request still high
  // at the end of the reset is loaded in cycle 0.
  logic request_sync;
  logic load;

  ind_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (commit_req),
    .q     (request_sync)
  );

  assign load = request_sync & ~commit_ack;

  // The acknowledge rises with the load and falls one cycle after the request does.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= request_sync;
    end
  end

  // SHADOW REGISTERS
  // Ring-side values are held by the protocol while the request is high, so they are
  // sampled here without a synchronizer of their own.
  logic                     shadow_clock_enable;
  logic                     shadow_clk;
  ind_pkg::channel_config_t channel_config [NUM_CHANNELS];

  assign shadow_clock_enable = load | reset;

  ind_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel_config
    assign channel_config[c] = ring_channel_config[50*c +: 50];
  end

  always_ff @(posedge shadow_clk) begin
    if (reset) begin
      cfg_guard     <= 6'd0;
      cfg_holdoff   <= 8'd0;
      cfg_ratio     <= 8'h40;
      cfg_iir_shift <= 5'd12;
      cfg_k         <= 12'h030;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        cfg_ch_enable[c]             <= 1'b0;
        cfg_ch_span[12*c +: 12]      <= 12'd0;
        cfg_ch_delay[13*c +: 13]     <= 13'd1024;
        cfg_ch_phase_inc[24*c +: 24] <= 24'd0;
      end
    end else begin
      cfg_guard     <= ring_config.guard;
      cfg_holdoff   <= ring_config.holdoff;
      cfg_ratio     <= ring_config.ratio;
      cfg_iir_shift <= ring_config.iir_shift;
      cfg_k         <= ring_config.k;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        cfg_ch_enable[c]             <= channel_config[c].enable;
        cfg_ch_span[12*c +: 12]      <= channel_config[c].span;
        cfg_ch_delay[13*c +: 13]     <= channel_config[c].delay;
        cfg_ch_phase_inc[24*c +: 24] <= channel_config[c].phase_inc;
      end
    end
  end

  // CORE STATUS
  // An event in the load cycle still sets its bit.
  logic                      status_clear;
  logic [2*NUM_CHANNELS+1:0] status_events;

  assign status_clear  = load & ring_config.clear_status;
  assign status_events = {ch_unwritten_event, ch_miss_event, burst_event, impulse_event};

  always_ff @(posedge clk) begin
    if (reset) begin
      core_status <= '0;
    end else begin
      core_status <= (core_status & ~{(2*NUM_CHANNELS+2){status_clear}}) | status_events;
    end
  end

  // ASSERTIONS
  shadow_gate_on_in_reset : assert property (@(posedge clk) reset |-> shadow_clock_enable);

endmodule
