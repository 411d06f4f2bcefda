`timescale 1ps/1ps

module r35_lockstep_tb;

  localparam int NUM_CHANNELS   = 8;
  localparam int SCAN_CHAINS    = 20;
  localparam int RING_PERIOD_PS = 10000;
  localparam int CORE_RESET_MIN = 32;     // core_clk edges with the pin low
  localparam int RING_RESET_MIN = 4;      // ring_clk edges with the pin low
  localparam int MAX_PRINTED    = 20;

  // RUN SETTINGS
  int          core_period_ps = 833;
  longint      core_cycles = 200000;
  int unsigned seed = 1;

  // SHARED INPUTS
  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      ring_rst_n = 1'b0;
  logic                      adc_valid = 1'b0;
  logic [47:0]               adc_data = '0;
  logic [NUM_CHANNELS-1:0]   ch_strobe = '0;
  logic                      ring_in_valid = 1'b0;
  logic [15:0]               ring_in_data = '0;
  logic                      scan_en = 1'b0;
  logic                      test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                      blk_valid;
    logic [47:0]               blk_data;
    logic [2*NUM_CHANNELS-1:0] ch_erasure;
    logic [NUM_CHANNELS-1:0]   ch_erasure_valid;
    logic                      ring_out_valid;
    logic [15:0]               ring_out_data;
    logic [SCAN_CHAINS-1:0]    scan_out;
  } outputs_t;

  outputs_t cut;
  outputs_t released;

  jawfish_ind u_cut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .adc_valid        (adc_valid),
    .adc_data         (adc_data),
    .blk_valid        (cut.blk_valid),
    .blk_data         (cut.blk_data),
    .ch_strobe        (ch_strobe),
    .ch_erasure       (cut.ch_erasure),
    .ch_erasure_valid (cut.ch_erasure_valid),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (cut.ring_out_valid),
    .ring_out_data    (cut.ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (cut.scan_out)
  );

  release_jawfish_ind u_release (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .adc_valid        (adc_valid),
    .adc_data         (adc_data),
    .blk_valid        (released.blk_valid),
    .blk_data         (released.blk_data),
    .ch_strobe        (ch_strobe),
    .ch_erasure       (released.ch_erasure),
    .ch_erasure_valid (released.ch_erasure_valid),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (released.ring_out_valid),
    .ring_out_data    (released.ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (released.scan_out)
  );

  // RANDOM NUMBERS
  // Each clock domain draws from its own generator, so that the stimulus of a seed does not depend on the
  // order in which the simulator runs the two drivers.
  logic [63:0] core_state;
  logic [63:0] ring_state;

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next = state;
    next ^= next << 13;
    next ^= next >> 7;
    next ^= next << 17;
    return next;
  endfunction

  function int unsigned core_below(int unsigned limit);
    core_state = xorshift(core_state);
    return int'(core_state[63:32] % limit);
  endfunction

  function int unsigned ring_below(int unsigned limit);
    ring_state = xorshift(ring_state);
    return int'(ring_state[63:32] % limit);
  endfunction

  // CLOCKS
  // The ring clock starts at a random phase, and its period is no multiple of the core period, so the edges of
  // the two clocks meet at every offset in the course of a run. One process makes both clocks and compares
  // the outputs just ahead of every edge, where they hold what the edge before left. The simulator was seen to
  // drop a core edge that came 1 ps after another process woke from a delay, so no other process waits on one.
  int ring_phase_ps = 0;

  initial begin
    longint now;
    longint core_next;
    longint ring_next;
    longint next;
    #1;
    now = 1;
    core_next = core_period_ps / 2;
    ring_next = 1 + ring_phase_ps + RING_PERIOD_PS / 2;
    forever begin
      next = (core_next < ring_next) ? core_next : ring_next;
      #(next - now);
      now = next;
      compare_outputs();
      if (core_next == now) begin
        core_clk = ~core_clk;
        core_next += core_clk ? core_period_ps - core_period_ps / 2 : core_period_ps / 2;
      end
      if (ring_next == now) begin
        ring_clk = ~ring_clk;
        ring_next += RING_PERIOD_PS / 2;
      end
    end
  end

  // COUNTS
  longint core_edges = 0;
  longint ring_edges = 0;
  longint compared_edges = 0;
  longint mismatches = 0;
  int     core_resets = 0;
  int     ring_resets = 0;
  int     joint_resets = 0;
  int     commits_sent = 0;
  int     loads = 0;
  int     loads_shift_over_16 = 0;
  int     reads_sent = 0;
  longint valid_cycles = 0;
  longint impulse_events = 0;
  longint burst_events = 0;
  longint blanked_cycles = 0;
  longint erasures [4] = '{default: 0};
  longint nonzero_beats = 0;
  longint enabled_channel_cycles = 0;

  // The comparison starts once both domains have been held in reset for their minimum length.
  bit comparing = 1'b0;

  // COMPARISON
  function void report(string name, logic [63:0] cut_value, logic [63:0] released_value);
    mismatches++;
    if (mismatches <= MAX_PRINTED)
      $display("MISMATCH %0t ps core edge %0d ring edge %0d %s: cut %h release %h",
               $time, core_edges, ring_edges, name, cut_value, released_value);
  endfunction

  function void compare_outputs();
    if (!comparing)
      return;
    compared_edges++;
    if (cut === released)
      return;
    if (cut.blk_valid !== released.blk_valid) report("blk_valid", 64'(cut.blk_valid), 64'(released.blk_valid));
    if (cut.blk_data !== released.blk_data) report("blk_data", 64'(cut.blk_data), 64'(released.blk_data));
    if (cut.ch_erasure !== released.ch_erasure) report("ch_erasure", 64'(cut.ch_erasure), 64'(released.ch_erasure));
    if (cut.ch_erasure_valid !== released.ch_erasure_valid)
      report("ch_erasure_valid", 64'(cut.ch_erasure_valid), 64'(released.ch_erasure_valid));
    if (cut.ring_out_valid !== released.ring_out_valid)
      report("ring_out_valid", 64'(cut.ring_out_valid), 64'(released.ring_out_valid));
    if (cut.ring_out_data !== released.ring_out_data)
      report("ring_out_data", 64'(cut.ring_out_data), 64'(released.ring_out_data));
    if (cut.scan_out !== released.scan_out) report("scan_out", 64'(cut.scan_out), 64'(released.scan_out));
  endfunction

  // Activity of the release copy, to show what the stimulus reached.
  always @(posedge core_clk) begin
    core_edges++;
    if (comparing && !u_release.core_reset) begin
      valid_cycles += longint'(u_release.in_valid);
      impulse_events += longint'(u_release.impulse_event);
      burst_events += longint'(u_release.burst_event);
      blanked_cycles += longint'(u_release.final_blank != 4'd0);
      enabled_channel_cycles += longint'($countones(u_release.cfg_ch_enable));
      if (u_release.u_shadow.load) begin
        loads++;
        if (u_release.ring_config.iir_shift > 5'd16)
          loads_shift_over_16++;
      end
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (released.ch_erasure_valid[c])
          erasures[released.ch_erasure[2*c +: 2]]++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (comparing && released.ring_out_valid && released.ring_out_data != 16'd0)
      nonzero_beats++;
  end

  // CORE STIMULUS
  // The run is cut into epochs, each with its own signal level, impulse rate, idle pattern and strobe rates.
  // Inputs change on the falling edge, away from the sampling edge.
  localparam int AMPLITUDES [6] = '{2, 16, 128, 512, 1500, 2047};
  localparam int STROBE_PERIODS [8] = '{0, 1, 2, 3, 5, 11, 24, 61};

  int  epoch_left = 0;
  int  amplitude = 16;
  int  impulse_per_mille = 0;
  int  idle_percent = 0;
  int  idle_run_per_mille = 0;
  int  impulse_left = 0;
  int  idle_left = 0;
  int  strobe_period [NUM_CHANNELS] = '{default: 0};
  int  core_reset_left = 0;
  int  core_reset_interval = 20000;
  bit  ring_reset_request = 1'b0;
  bit  core_reset_request = 1'b0;

  function logic [11:0] sample(int level);
    int value;
    value = int'(core_below(2 * level + 1)) - level;
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return 12'(value);
  endfunction

  always @(negedge core_clk) begin
    // Epoch settings
    if (epoch_left == 0) begin
      epoch_left = 200 + int'(core_below(4000));
      amplitude = AMPLITUDES[core_below(6)];
      impulse_per_mille = (core_below(3) == 0) ? 0 : int'(core_below(30));
      idle_percent = (core_below(4) == 0) ? int'(core_below(60)) : 0;
      idle_run_per_mille = (core_below(3) == 0) ? int'(core_below(5)) : 0;
      for (int c = 0; c < NUM_CHANNELS; c++)
        strobe_period[c] = STROBE_PERIODS[core_below(8)];
    end
    epoch_left--;

    // Core reset, alone or with a ring reset
    if (core_reset_left == 0 && (core_reset_request || core_below(core_reset_interval) == 0)) begin
      core_reset_left = CORE_RESET_MIN + int'(core_below(70));
      core_resets++;
      if (!core_reset_request && core_below(4) == 0) begin
        ring_reset_request = 1'b1;
        joint_resets++;
      end
      core_reset_request = 1'b0;
    end
    if (core_reset_left > 0) begin
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n = 1'b1;
    end

    // Samples
    if (idle_left == 0 && idle_run_per_mille != 0 && core_below(1000) < idle_run_per_mille)
      idle_left = 1 + int'(core_below(40));
    if (impulse_left == 0 && core_below(1000) < impulse_per_mille)
      impulse_left = 1 + int'(core_below(8));
    if (idle_left > 0) begin
      idle_left--;
      adc_valid = 1'b0;
    end else begin
      adc_valid = (core_below(100) >= idle_percent);
    end
    for (int j = 0; j < 4; j++) begin
      if (impulse_left > 0)
        adc_data[12*j +: 12] = core_below(2) == 0 ? 12'h7ff : 12'h800;
      else
        adc_data[12*j +: 12] = sample(amplitude);
    end
    if (impulse_left > 0)
      impulse_left--;

    // Strobes
    for (int c = 0; c < NUM_CHANNELS; c++)
      ch_strobe[c] = (strobe_period[c] != 0) && (core_below(strobe_period[c]) == 0);

    scan_in = SCAN_CHAINS'(core_below(1 << SCAN_CHAINS));
  end

  // RING STIMULUS
  // Busy epochs commit often and change the channels. Quiet epochs leave the channels alone for long enough
  // that their maps fill and the strobes read marked pairs, and commit only the global registers.
  localparam logic [3:0] NODE = 4'h1;

  logic [15:0] beat [8];
  int  beat_count = 0;
  int  beat_index = 0;
  int  gap_left = 0;
  int  ring_epoch_left = 0;
  bit  ring_quiet = 1'b0;
  int  ring_reset_left = 0;
  int  ring_reset_interval = 1600;

  function void frame(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] node);
    beat[0] = {node, write, 3'(ring_below(8)), address};
    beat[1] = data[31:16];
    beat[2] = data[15:0];
    beat_count = 3;
    beat_index = 0;
  endfunction

  function logic [31:0] register_value(logic [7:0] address);
    logic [31:0] noise;
    int span;
    noise = {16'(ring_below(1 << 16)), 16'(ring_below(1 << 16))};
    case (address)
      8'h04: return {noise[31:16], 8'(ring_below(256)), 2'(noise[7:6]), 6'(ring_below(64))};
      8'h05: return {noise[31:13], 5'(ring_below(32)), 8'(16 + ring_below(128))};
      8'h06: return {noise[31:12], 12'(ring_below(4) == 0 ? ring_below(4096) : 16 + ring_below(112))};
      default: ;
    endcase
    case (address[1:0])
      2'd0: begin
        span = (ring_below(4) == 0) ? int'(ring_below(4096)) : int'(ring_below(48));
        return {noise[31:20], 12'(span), 7'(noise[6:0]), ring_below(8) != 0};
      end
      2'd1: return {noise[31:13], 13'(ring_below(4) == 0 ? ring_below(8192) : 225 + ring_below(700))};
      2'd2: return {noise[31:24], 24'(ring_below(4) == 0 ? ring_below(1 << 24) : 2048 + ring_below(30000))};
      default: return noise;
    endcase
  endfunction

  function void next_frame();
    int kind;
    logic [7:0] address;
    kind = int'(ring_below(100));
    if (ring_quiet) begin
      if (kind < 25) begin
        address = 8'h04 + 8'(ring_below(3));
        frame(1'b1, address, register_value(address), NODE);
      end else if (kind < 35) begin
        frame(1'b1, 8'h01, {30'(ring_below(1 << 30)), ring_below(4) == 0, 1'b1}, NODE);
        commits_sent++;
      end else begin
        frame(1'b0, ring_below(2) == 0 ? 8'h02 : 8'(ring_below(64)), 32'(ring_below(1 << 30)), NODE);
        reads_sent++;
      end
      return;
    end
    if (kind < 40) begin
      address = (ring_below(3) == 0) ? 8'h04 + 8'(ring_below(3)) : 8'h10 + 8'(4 * ring_below(8) + ring_below(3));
      frame(1'b1, address, register_value(address), NODE);
    end else if (kind < 62) begin
      frame(1'b1, 8'h01, {30'(ring_below(1 << 30)), ring_below(4) == 0, 1'b1}, NODE);
      commits_sent++;
    end else if (kind < 84) begin
      frame(1'b0, 8'(ring_below(64)), 32'(ring_below(1 << 30)), NODE);
      reads_sent++;
    end else if (kind < 92) begin
      frame(ring_below(2) == 1, 8'(ring_below(256)), register_value(8'h10), 4'(2 + ring_below(14)));
    end else if (kind < 96) begin
      frame(1'b1, 8'(ring_below(256)), register_value(8'(ring_below(256))), NODE);
    end else begin
      // A run of another length, which the node ignores and forwards
      frame(ring_below(2) == 1, 8'h01, 32'h1, NODE);
      beat_count = (ring_below(2) == 0) ? 1 + int'(ring_below(2)) : 4 + int'(ring_below(4));
      for (int k = 3; k < 8; k++)
        beat[k] = 16'(ring_below(1 << 16));
    end
  endfunction

  always @(negedge ring_clk) begin
    // Epoch settings
    if (ring_epoch_left == 0) begin
      ring_quiet = (ring_below(2) == 0);
      ring_epoch_left = ring_quiet ? 200 + int'(ring_below(3000)) : 50 + int'(ring_below(800));
    end
    ring_epoch_left--;

    // Ring reset, alone or with a core reset
    if (ring_reset_left == 0 && (ring_reset_request || ring_below(ring_reset_interval) == 0)) begin
      ring_reset_left = RING_RESET_MIN + int'(ring_below(8));
      ring_resets++;
      if (!ring_reset_request && ring_below(4) == 0) begin
        core_reset_request = 1'b1;
        joint_resets++;
      end
      ring_reset_request = 1'b0;
    end
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else begin
      ring_rst_n = 1'b1;
    end

    // Beats, with frames cut by a reset as they come
    if (beat_index < beat_count) begin
      ring_in_valid = 1'b1;
      ring_in_data = beat[beat_index];
      beat_index++;
      if (beat_index == beat_count)
        gap_left = 1 + ((ring_below(8) == 0) ? int'(ring_below(40)) : int'(ring_below(3)));
    end else if (gap_left > 0) begin
      ring_in_valid = 1'b0;
      ring_in_data = (ring_below(2) == 0) ? 16'd0 : 16'(ring_below(1 << 16));
      gap_left--;
    end else begin
      next_frame();
      ring_in_valid = 1'b1;
      ring_in_data = beat[0];
      beat_index = 1;
    end
  end

  // RUN
  initial begin
    void'($value$plusargs("period_ps=%d", core_period_ps));
    void'($value$plusargs("cycles=%d", core_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_reset_interval=%d", core_reset_interval));
    void'($value$plusargs("ring_reset_interval=%d", ring_reset_interval));
    core_state = {32'h9e3779b9, seed} ^ 64'h5851f42d4c957f2d;
    ring_state = {seed, 32'h7f4a7c15} ^ 64'h14057b7ef767814f;
    for (int k = 0; k < 8; k++) begin
      void'(core_below(2));
      void'(ring_below(2));
    end
    ring_phase_ps = int'(ring_below(RING_PERIOD_PS));

    // Both pins low from time zero for longer than either minimum
    core_reset_left = 2 * CORE_RESET_MIN;
    ring_reset_left = 2 * RING_RESET_MIN;
    core_resets = 1;
    ring_resets = 1;
    wait (core_reset_left == 0 && ring_reset_left == 0);
    comparing = 1'b1;

    wait (core_edges >= core_cycles);
    compare_outputs();
    $display("LOCKSTEP seed %0d period %0d ps: core edges %0d ring edges %0d, %0d edges compared",
             seed, core_period_ps, core_edges, ring_edges, compared_edges);
    $display("LOCKSTEP resets: core %0d ring %0d (%0d started together); commits sent %0d, loads %0d (%0d with IIR_SHIFT above 16); reads sent %0d",
             core_resets, ring_resets, joint_resets, commits_sent, loads, loads_shift_over_16, reads_sent);
    $display("LOCKSTEP activity: valid cycles %0d, impulse events %0d, burst events %0d, blanked cycles %0d, nonzero ring beats out %0d",
             valid_cycles, impulse_events, burst_events, blanked_cycles, nonzero_beats);
    $display("LOCKSTEP channels: enabled channel cycles %0d; erasures 00 %0d, 01 %0d, 10 %0d, 11 %0d",
             enabled_channel_cycles, erasures[0], erasures[1], erasures[2], erasures[3]);
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS");
      $finish;
    end else begin
      $display("LOCKSTEP FAIL: %0d mismatches", mismatches);
      $fatal(1, "outputs differ");
    end
  end

endmodule
