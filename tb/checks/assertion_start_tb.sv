`timescale 1ns/1ps

module assertion_start_tb;

  localparam int NUM_CHANNELS   = ind_level_pkg::NUM_CHANNELS;
  localparam int SCAN_CHAINS    = 20;
  localparam int CORE_PERIOD_PS = 941;
  localparam int RING_PERIOD_PS = 10000;
  localparam int CORE_RESET_MIN = 32;     // core_clk edges with the pin low
  localparam int RING_RESET_MIN = 4;      // ring_clk edges with the pin low
  localparam int RUN_CYCLES     = 4000;   // core cycles after both resets end

  // DUT PORTS
  // Both reset pins are high from time 0, so the block runs from the simulator's random start state
  // until the bench asserts them.
  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      core_rst_n = 1'b1;
  logic                      ring_rst_n = 1'b1;
  logic                      adc_valid = 1'b0;
  logic [47:0]               adc_data = '0;
  logic                      blk_valid;
  logic [47:0]               blk_data;
  logic [NUM_CHANNELS-1:0]   ch_strobe = '0;
  logic [2*NUM_CHANNELS-1:0] ch_erasure;
  logic [NUM_CHANNELS-1:0]   ch_erasure_valid;
  logic                      ring_in_valid = 1'b0;
  logic [15:0]               ring_in_data = '0;
  logic                      ring_out_valid;
  logic [15:0]               ring_out_data;
  logic [SCAN_CHAINS-1:0]    scan_out;

  jawfish_ind dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .adc_valid        (adc_valid),
    .adc_data         (adc_data),
    .blk_valid        (blk_valid),
    .blk_data         (blk_data),
    .ch_strobe        (ch_strobe),
    .ch_erasure       (ch_erasure),
    .ch_erasure_valid (ch_erasure_valid),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD_PS / 2 / 1000.0);
      core_clk = 1'b0;
      #((CORE_PERIOD_PS - CORE_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    #3.137;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2000.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2000.0);
    end
  end

  // SAMPLES AND STROBES
  // Noise with an impulse every 500 cycles and a burst every 1,000, from time 0. Channel c strobes
  // every c+2 cycles.
  int          free_cycles = 1000;
  int          core_cycle = 0;
  int          run_cycle = -1;
  bit          run_done = 1'b0;
  logic [31:0] noise = 32'h1F2E3D4C;

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    void'($value$plusargs("free=%d", free_cycles));
    while (!run_done) begin
      @(negedge core_clk);
      core_cycle++;
      if (run_cycle >= 0) run_cycle++;
      run_done = (run_cycle >= RUN_CYCLES);
      noise = step(step(step(step(noise))));
      adc_valid = (noise[7:4] != 4'd0);
      for (int lane = 0; lane < 4; lane++) begin
        adc_data[12*lane +: 12] = {{6{noise[8*lane+5]}}, noise[8*lane +: 6]};
      end
      if (core_cycle % 500 == 250) begin
        adc_data[11:0] = 12'h7FF;
      end
      if (core_cycle % 1000 >= 700 && core_cycle % 1000 < 716) begin
        adc_data = {4{12'h400}};
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        ch_strobe[c] = (core_cycle % (c + 2) == 0);
      end
    end
  end

  // RESETS
  // Both pins fall together after the free cycles and are held for their minimum lengths.
  initial begin
    wait (core_cycle == free_cycles);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_MIN) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    run_cycle = 0;
  end

  // RING FRAMES
  task automatic ring_frame(bit write, logic [3:0] node, logic [7:0] address, logic [31:0] data);
    logic [15:0] beat [3];
    beat[0] = {node, write, 3'b000, address};
    beat[1] = data[31:16];
    beat[2] = data[15:0];
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = beat[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
  endtask

  // Every channel is enabled after the resets, so that the map checks see writes and reads.
  initial begin
    wait (run_cycle >= 0);
    repeat (4) @(negedge ring_clk);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ring_frame(1'b1, 4'h1, 8'h10 + 8'(4*c), 32'h0000_0601);        // enable, span 6
      ring_frame(1'b1, 4'h1, 8'h11 + 8'(4*c), 32'(300 + 40 * c));     // DELAY
      ring_frame(1'b1, 4'h1, 8'h12 + 8'(4*c), 32'((c + 2) << 10));    // PHASE_INC
    end
    ring_frame(1'b1, 4'h1, 8'h01, 32'h0000_0003);                    // COMMIT, clear status
    while (!run_done) begin
      ring_frame(1'b0, 4'h1, 8'h02, 32'h0);                          // STATUS
    end
  end

  // ACTIVITY
  // Counted after the resets, so that a run that never reached the maps or the ring cannot pass. A
  // synchronizer that starts at 0 resets the core for a cycle or two before the pin falls, and
  // first_reset shows it.
  int map_accesses = 0;
  int ring_beats = 0;
  int first_reset = -1;

  always @(posedge core_clk) begin
    if (first_reset < 0 && dut.core_reset === 1'b1) first_reset = core_cycle;
  end

  always @(posedge core_clk) begin
    if (run_cycle > 0 && !run_done) map_accesses += $countones(dut.map_ce);
  end

  always @(posedge ring_clk) begin
    if (run_cycle > 0 && !run_done) ring_beats += (ring_out_valid === 1'b1);
  end

  // RESULT
  initial begin
    fork
      wait (run_done);
      #(1ms);
    join_any
    if (!run_done) $fatal(1, "ASSERTION_START FAIL watchdog at core cycle %0d", core_cycle);
    $display("ASSERTION_START DONE free %0d run %0d first reset %0d map accesses %0d ring beats %0d", free_cycles,
      run_cycle, first_reset, map_accesses, ring_beats);
    $finish;
  end

endmodule
