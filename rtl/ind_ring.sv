// Register ring node and ring-side register file.
module ind_ring #(
  parameter int         NUM_CHANNELS = 8,
  parameter logic [3:0] RING_NODE = 4'h1,
  parameter logic [7:0] REVISION = 8'h10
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
  output logic [NUM_CHANNELS*50-1:0]   ring_channel_config,
  input  logic [2*NUM_CHANNELS+1:0]    core_status,
  input  logic                         core_reset
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_COMMIT   = 8'h01;
  localparam logic [7:0] ADDR_STATUS   = 8'h02;
  localparam logic [7:0] ADDR_BLANK    = 8'h04;
  localparam logic [7:0] ADDR_ENVELOPE = 8'h05;
  localparam logic [7:0] ADDR_KURTOSIS = 8'h06;
  localparam logic [7:0] ADDR_CHANNEL  = 8'h10;

  // ID: bits [15:8] are the revision, each bit from a revision cell that a metal-only change can move.
  logic [7:0]  revision;
  logic [31:0] id_value;

  for (genvar b = 0; b < 8; b++) begin : g_revision
    ind_revision_cell #(
      .VALUE (REVISION[b])
    ) u_cell (
      .value (revision[b])
    );
  end

  assign id_value = {16'h4A46, revision, 8'(NUM_CHANNELS)};

  localparam ind_pkg::ring_config_t CONFIG_DEFAULT = '{
    clear_status: 1'b0,
    k:            12'h030,
    iir_shift:    5'd12,
    ratio:        8'h40,
    holdoff:      8'd0,
    guard:        6'd0
  };

  localparam ind_pkg::channel_config_t CHANNEL_DEFAULT = '{
    phase_inc: 24'd0,
    delay:     13'd1024,
    span:      12'd0,
    enable:    1'b0
  };

  // CORE SIGNALS INTO RING_CLK
  // The synchronizers keep sampling through a ring reset, which clears only the ring's own state.
  logic                      ack_sync;
  logic                      core_reset_sync;
  logic [2*NUM_CHANNELS+1:0] core_status_sync;

  ind_sync u_ack_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (commit_ack),
    .q     (ack_sync)
  );

  ind_sync u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  ind_sync #(
    .WIDTH (2*NUM_CHANNELS+2)
  ) u_status_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (core_status),
    .q     (core_status_sync)
  );

  // FRAME DECODE
  logic        armed;           // an idle input cycle was sampled since reset
  logic [2:0]  beat_count;      // beats of the current run, saturating at 4
  logic        read_for_node;
  logic        write_for_node;
  logic [7:0]  frame_address;
  logic [15:0] held_word;       // beat 1 of a write, or the low half of a read value
  logic        beat_valid;
  logic        frame_end;
  logic [23:0] write_data;      // no register uses bits [31:24]
  logic [31:0] read_value;

  assign beat_valid = armed & ring_in_valid;

  // Reset is folded in here because the register file clears one cycle after the node.
  assign frame_end = ~reset & armed & ~ring_in_valid & (beat_count == 3'd3);

  always_ff @(posedge clk) begin
    if (reset) begin
      armed          <= 1'b0;
      beat_count     <= '0;
      read_for_node  <= 1'b0;
      write_for_node <= 1'b0;
    end else begin
      if (!ring_in_valid) begin
        armed <= 1'b1;
      end

      if (!beat_valid) begin
        beat_count <= '0;
      end else if (beat_count != 3'd4) begin
        beat_count <= beat_count + 3'd1;
      end

      if (beat_valid && beat_count == 3'd0) begin
        read_for_node  <= (ring_in_data[15:12] == RING_NODE) & ~ring_in_data[11];
        write_for_node <= (ring_in_data[15:12] == RING_NODE) & ring_in_data[11];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_count == 3'd0) begin
      frame_address <= ring_in_data[7:0];
    end

    if (beat_valid && beat_count == 3'd1) begin
      held_word <= read_for_node ? read_value[15:0] : ring_in_data;
    end
  end

  // Beat 2 of a write still sits in the output register when the idle cycle is sampled.
  assign write_data = {held_word[7:0], ring_out_data};

  // FORWARDING
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= beat_valid;

      if (!beat_valid) begin
        ring_out_data <= '0;
      end else if (read_for_node && beat_count == 3'd1) begin
        ring_out_data <= read_value[31:16];
      end else if (read_for_node && beat_count == 3'd2) begin
        ring_out_data <= held_word;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  // COMMIT REQUEST
  logic busy;
  logic write_refused_event;
  logic write_accepted;
  logic commit_start;
  logic status_clear;

  assign busy                = commit_req | ack_sync;
  assign write_refused_event = frame_end & write_for_node & busy;
  assign write_accepted      = frame_end & write_for_node & ~busy;
  assign commit_start        = write_accepted & (frame_address == ADDR_COMMIT) & write_data[0];
  assign status_clear        = commit_start & write_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_req <= 1'b0;
    end else if (ack_sync) begin
      commit_req <= 1'b0;
    end else if (commit_start) begin
      commit_req <= 1'b1;
    end
  end

  // RING STATUS
  logic write_refused;
  logic core_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_refused   <= 1'b0;
      core_reset_seen <= 1'b0;
    end else begin
      write_refused   <= (write_refused & ~status_clear) | write_refused_event;
      core_reset_seen <= (core_reset_seen & ~status_clear) | core_reset_sync;
    end
  end

  // REGISTER FILE
  // The file returns to its defaults one cycle after the request drops, so that a
  // core load already under way still samples stable values.
  logic                      file_reset;
  logic                      file_clock_enable;
  logic                      file_clk;
  ind_pkg::channel_config_t  channel_config [NUM_CHANNELS];

  always_ff @(posedge clk) begin
    file_reset <= reset;
  end

  assign file_clock_enable = write_accepted | reset | file_reset;

  ind_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (file_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (file_reset) begin
      ring_config <= CONFIG_DEFAULT;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        channel_config[c] <= CHANNEL_DEFAULT;
      end
    end else if (write_accepted) begin
      case (frame_address)
        ADDR_COMMIT: begin
          if (write_data[0]) begin
            ring_config.clear_status <= write_data[1];
          end
        end
        ADDR_BLANK: begin
          ring_config.guard   <= write_data[5:0];
          ring_config.holdoff <= write_data[15:8];
        end
        ADDR_ENVELOPE: begin
          ring_config.ratio     <= write_data[7:0];
          ring_config.iir_shift <= write_data[12:8];
        end
        ADDR_KURTOSIS: begin
          ring_config.k <= write_data[11:0];
        end
        default: begin
        end
      endcase

      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (frame_address == ADDR_CHANNEL + 8'(4*c)) begin
          channel_config[c].enable <= write_data[0];
          channel_config[c].span   <= write_data[19:8];
        end
        if (frame_address == ADDR_CHANNEL + 8'(4*c+1)) begin
          channel_config[c].delay <= write_data[12:0];
        end
        if (frame_address == ADDR_CHANNEL + 8'(4*c+2)) begin
          channel_config[c].phase_inc <= write_data[23:0];
        end
      end
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel_config
    assign ring_channel_config[50*c +: 50] = channel_config[c];
  end

  // READ VALUE
  always_comb begin
    read_value = '0;

    case (frame_address)
      ADDR_ID: begin
        read_value = id_value;
      end
      ADDR_COMMIT: begin
        read_value[0] = busy;
      end
      ADDR_STATUS: begin
        read_value[1:0]                 = core_status_sync[1:0];
        read_value[4]                   = write_refused;
        read_value[5]                   = core_reset_seen;
        read_value[8 +: NUM_CHANNELS]   = core_status_sync[2 +: NUM_CHANNELS];
        read_value[16 +: NUM_CHANNELS]  = core_status_sync[2+NUM_CHANNELS +: NUM_CHANNELS];
      end
      ADDR_BLANK: begin
        read_value[5:0]  = ring_config.guard;
        read_value[15:8] = ring_config.holdoff;
      end
      ADDR_ENVELOPE: begin
        read_value[7:0]  = ring_config.ratio;
        read_value[12:8] = ring_config.iir_shift;
      end
      ADDR_KURTOSIS: begin
        read_value[11:0] = ring_config.k;
      end
      default: begin
      end
    endcase

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (frame_address == ADDR_CHANNEL + 8'(4*c)) begin
        read_value[0]    = channel_config[c].enable;
        read_value[19:8] = channel_config[c].span;
      end
      if (frame_address == ADDR_CHANNEL + 8'(4*c+1)) begin
        read_value[12:0] = channel_config[c].delay;
      end
      if (frame_address == ADDR_CHANNEL + 8'(4*c+2)) begin
        read_value[23:0] = channel_config[c].phase_inc;
      end
    end
  end

  // ASSERTIONS
  file_gate_on_in_reset     : assert property (@(posedge clk) reset |-> file_clock_enable);

`ifndef SYNTHESIS
  // The assertions below wait for the first reset edge of this clock, because the registers start in
  // any state at power-up. The bit exists in simulation only.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  file_held_while_busy      : assert property (@(posedge clk)
    disable iff (reset !== 1'b0 || file_reset !== 1'b0 || !checks_on)
    busy |-> !file_clock_enable);
  idle_output_is_zero       : assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on)
    !ring_out_valid |-> ring_out_data == '0);
`endif

endmodule
