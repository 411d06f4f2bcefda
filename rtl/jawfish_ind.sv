// Impulse and burst-noise detector with erasure marking, top level.
module jawfish_ind #(
  parameter int NUM_CHANNELS = ind_level_pkg::NUM_CHANNELS,
  parameter int SCAN_CHAINS = 20,
  parameter logic [3:0] RING_NODE = 4'h1
) (
  input  logic                      core_clk,
  input  logic                      ring_clk,
  input  logic                      core_rst_n,
  input  logic                      ring_rst_n,

  input  logic                      adc_valid,
  input  logic [47:0]               adc_data,

  output logic                      blk_valid,
  output logic [47:0]               blk_data,

  input  logic [NUM_CHANNELS-1:0]   ch_strobe,
  output logic [2*NUM_CHANNELS-1:0] ch_erasure,
  output logic [NUM_CHANNELS-1:0]   ch_erasure_valid,

  input  logic                      ring_in_valid,
  input  logic [15:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [15:0]               ring_out_data,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // RESETS
  logic core_reset;
  logic ring_reset;

  ind_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  ind_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // CONFIGURATION
  logic                         commit_req;
  logic                         commit_ack;
  ind_pkg::ring_config_t        ring_config;
  logic [NUM_CHANNELS*50-1:0]   ring_channel_config;
  logic [2*NUM_CHANNELS+1:0]      core_status;

  logic [5:0]                   cfg_guard;
  logic [7:0]                   cfg_holdoff;
  logic [7:0]                   cfg_ratio;
  logic [4:0]                   cfg_iir_shift;
  logic [11:0]                  cfg_k;
  logic [NUM_CHANNELS-1:0]      cfg_ch_enable;
  logic [NUM_CHANNELS*12-1:0]   cfg_ch_span;
  logic [NUM_CHANNELS*13-1:0]   cfg_ch_delay;
  logic [NUM_CHANNELS*24-1:0]   cfg_ch_phase_inc;

  logic                         impulse_event;
  logic                         impulse_armed;
  logic                         burst_event;
  logic [NUM_CHANNELS-1:0]      ch_miss_event;
  logic [NUM_CHANNELS-1:0]      ch_unwritten_event;

  ind_ring #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .RING_NODE    (RING_NODE)
  ) u_ring (
    .clk                 (ring_clk),
    .reset               (ring_reset),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .ring_config         (ring_config),
    .ring_channel_config (ring_channel_config),
    .core_status         (core_status),
    .core_reset          (core_reset)
  );

  ind_shadow #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_shadow (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .ring_config         (ring_config),
    .ring_channel_config (ring_channel_config),
    .cfg_guard           (cfg_guard),
    .cfg_holdoff         (cfg_holdoff),
    .cfg_ratio           (cfg_ratio),
    .cfg_iir_shift       (cfg_iir_shift),
    .cfg_k               (cfg_k),
    .cfg_ch_enable       (cfg_ch_enable),
    .cfg_ch_span         (cfg_ch_span),
    .cfg_ch_delay        (cfg_ch_delay),
    .cfg_ch_phase_inc    (cfg_ch_phase_inc),
    .impulse_event       (impulse_event),
    .burst_event         (burst_event),
    .ch_miss_event       (ch_miss_event),
    .ch_unwritten_event  (ch_unwritten_event),
    .core_status         (core_status)
  );

  // SAMPLE PATH
  logic        in_valid;
  logic [47:0] in_data;
  logic        sq_valid;
  logic [63:0] sq_q;
  logic [3:0]  impulse_flag;
  logic        burst_flag;
  logic        burst_flag_valid;
  logic [3:0]  final_blank;

  ind_input u_input (
    .clk       (core_clk),
    .reset     (core_reset),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .in_valid  (in_valid),
    .in_data   (in_data)
  );

  ind_square u_square (
    .clk      (core_clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_data  (in_data),
    .sq_valid (sq_valid),
    .sq_q     (sq_q)
  );

  ind_envelope u_envelope (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .sq_valid      (sq_valid),
    .sq_q          (sq_q),
    .cfg_ratio     (cfg_ratio),
    .cfg_iir_shift (cfg_iir_shift),
    .impulse_flag  (impulse_flag),
    .impulse_event (impulse_event),
    .impulse_armed (impulse_armed)
  );

  ind_kurtosis u_kurtosis (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .sq_q             (sq_q),
    .cfg_k            (cfg_k),
    .burst_flag       (burst_flag),
    .burst_flag_valid (burst_flag_valid),
    .burst_event      (burst_event)
  );

  ind_blanker u_blanker (
    .clk          (core_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .impulse_flag (impulse_flag),
    .cfg_guard    (cfg_guard),
    .cfg_holdoff  (cfg_holdoff),
    .final_blank  (final_blank),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data)
  );

  // CODE STREAM AND CHANNELS
  logic [3:0] code_pair;

  ind_code u_code (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .final_blank      (final_blank),
    .burst_flag       (burst_flag),
    .burst_flag_valid (burst_flag_valid),
    .impulse_armed    (impulse_armed),
    .code_pair        (code_pair)
  );

  logic [NUM_CHANNELS-1:0] map_ce;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;

    ind_aligner #(
      .CHANNEL (c)
    ) u_aligner (
      .clk              (core_clk),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .code_pair        (code_pair),
      .cfg_enable       (cfg_ch_enable[c]),
      .cfg_span         (cfg_ch_span[12*c +: 12]),
      .cfg_delay        (cfg_ch_delay[13*c +: 13]),
      .cfg_phase_inc    (cfg_ch_phase_inc[24*c +: 24]),
      .ch_strobe        (ch_strobe[c]),
      .ch_erasure       (ch_erasure[2*c +: 2]),
      .ch_erasure_valid (ch_erasure_valid[c]),
      .miss_event       (ch_miss_event[c]),
      .unwritten_event  (ch_unwritten_event[c]),
      .ram_ce           (ram_ce),
      .ram_we           (ram_we),
      .ram_addr         (ram_addr),
      .ram_wdata        (ram_wdata),
      .ram_rdata        (ram_rdata)
    );

    assign map_ce[c] = ram_ce;

    ind_map_ram u_map_ram (
      .clk     (core_clk),
      .scan_en (scan_en),
      .ce      (ram_ce),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata)
    );
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  // The assertions below wait for the first reset edge of this clock, because the registers start in
  // any state at power-up. The bit exists in simulation only.
  logic core_checks_on = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) core_checks_on <= 1'b1;
  end

  // Write slot c and read slot c+8 leave at most one map SRAM enabled in any cycle. The check
  // also waits for a known reset, because the reset synchronizer starts unknown at power-up.
  map_access_exclusive : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || !core_checks_on)
    (map_ce & (map_ce - NUM_CHANNELS'(1))) == '0);
`endif

  // SCAN
  // Chains are stitched by the layout flow, which drives these outputs.
  assign scan_out = '0;

endmodule
