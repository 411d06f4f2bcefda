`timescale 1ns/1ps

module reset_x_tb;

  localparam int NUM_CHANNELS   = ind_level_pkg::NUM_CHANNELS;
  localparam int SCAN_CHAINS    = 20;
  localparam int CORE_PERIOD_PS = 941;
  localparam int RING_PERIOD_PS = 10000;
  localparam int CORE_RESET_MIN = 32;     // core_clk edges with the pin low
  localparam int RING_RESET_MIN = 4;      // ring_clk edges with the pin low
  localparam int CLEAR_EDGE     = 3;      // edge E'+2, counting E' as the first low edge
  localparam int BYPASS_CLEAR_EDGE = 1;   // edge E' itself, with the bypass from the pin
  localparam int RUN_CYCLES     = 8000;   // core cycles of a run
  localparam int MAX_REPORTS    = 20;

  // DUT PORTS
  // Every input is driven to a known value from time 0, and every register starts unknown.
  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      ring_rst_n = 1'b0;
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
  logic                      scan_en = 1'b0;
  logic                      test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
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
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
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

  // RUN
  // both: both pins low from time 0 for their minimum lengths, then a core reset alone and a ring
  //   reset alone in mid-traffic
  // core: the core reset ends alone while the ring is still held in reset
  // ring: the ring reset ends alone while the core is still held in reset
  // +test_mode=1 holds test_mode high from time 0, so that both resets come from the pins.
  string run_case = "";
  int    test_mode_run = 0;
  int    clear_edge = CLEAR_EDGE;
  int    core_cycle = 0;
  bit    core_done = 1'b0;

  initial begin
    if ($value$plusargs("test_mode=%d", test_mode_run) && !(test_mode_run inside {0, 1})) begin
      $fatal(1, "RESET_X FAIL +test_mode=%0d, expected 0 or 1", test_mode_run);
    end
    test_mode = test_mode_run[0];
    if (test_mode_run == 1) begin
      clear_edge = BYPASS_CLEAR_EDGE;
    end
    if (!$value$plusargs("case=%s", run_case) || !(run_case inside {"both", "core", "ring"})) begin
      $fatal(1, "RESET_X FAIL no +case=both|core|ring");
    end
  end

  // CORE RESET PIN
  initial begin
    wait (run_case != "");
    case (run_case)
      "both", "core": hold_core_reset(CORE_RESET_MIN);
      default: hold_core_reset(2000);
    endcase
    if (run_case == "both") begin
      wait (core_cycle == 3000);
      core_rst_n = 1'b0;
      hold_core_reset(CORE_RESET_MIN);
    end
  end

  task automatic hold_core_reset(int edges);
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // RING RESET PIN
  initial begin
    wait (run_case != "");
    case (run_case)
      "both", "ring": hold_ring_reset(RING_RESET_MIN);
      default: hold_ring_reset(60);
    endcase
  end

  task automatic hold_ring_reset(int edges);
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // SAMPLES AND STROBES
  // Quiet noise with an impulse every 500 cycles and a burst every 1,000, so that both detectors,
  // the blanker and the maps see events. Channel c strobes every c+2 cycles.
  logic [31:0] noise = 32'h1F2E3D4C;

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    wait (run_case != "");
    while (core_cycle < RUN_CYCLES) begin
      @(negedge core_clk);
      core_cycle++;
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
    core_done = 1'b1;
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

  task automatic configure();
    ring_frame(1'b1, 4'h1, 8'h04, 32'h0000_1008);                    // BLANK: guard 8, hold-off 16
    ring_frame(1'b1, 4'h1, 8'h05, 32'h0000_0A30);                    // ENVELOPE: ratio 3.0, shift 10
    ring_frame(1'b1, 4'h1, 8'h06, 32'h0000_0030);                    // KURTOSIS: K 3.0
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      ring_frame(1'b1, 4'h1, 8'h10 + 8'(4*c), 32'h0000_0601);        // enable, span 6
      ring_frame(1'b1, 4'h1, 8'h11 + 8'(4*c), 32'(300 + 40 * c));     // DELAY
      ring_frame(1'b1, 4'h1, 8'h12 + 8'(4*c), 32'((c + 2) << 10));    // PHASE_INC
    end
    ring_frame(1'b1, 4'h1, 8'h01, 32'h0000_0003);                    // COMMIT, clear status
  endtask

  task automatic read_back();
    logic [7:0] addresses [10] = '{8'h00, 8'h01, 8'h02, 8'h04, 8'h05, 8'h06, 8'h10, 8'h11, 8'h12,
                                   8'h12 + 8'(4 * (NUM_CHANNELS - 1))};
    foreach (addresses[index]) begin
      ring_frame(1'b0, 4'h1, addresses[index], 32'h0);
    end
    ring_frame(1'b1, 4'h3, 8'h04, 32'h1234_5678);                    // for another node
    ring_frame(1'b0, 4'h3, 8'h00, 32'h0);
  endtask

  // In the ring case the commit is written while the core is still held in reset, so that it is
  // loaded after the core reset ends.
  initial begin
    wait (run_case != "");
    wait (ring_rst_n === 1'b1);
    repeat (4) @(negedge ring_clk);
    configure();
    read_back();
    if (run_case == "both") begin
      wait (core_cycle >= 3100);
      configure();
      read_back();
      wait (core_cycle >= 5000);
      ring_rst_n = 1'b0;
      hold_ring_reset(RING_RESET_MIN);
      repeat (4) @(negedge ring_clk);
      configure();
    end
    while (!core_done) begin
      read_back();
    end
  end

  // UNKNOWN CHECKS
  // A domain's outputs are checked from the cycle after edge E'+2, at which its reset clears the
  // registers, to the end of the run. With test_mode the reset follows the pin without the
  // synchronizer, so the check starts in the cycle after edge E'. Unknown outputs before the first
  // clock edge show that the run started unknown, and the activity counts that it reached the maps
  // and the ring, so that a two-state or quiet run cannot pass. The scan outputs are counted but
  // not checked, because a netlist chain can end on a register without a reset term.
  int  core_edges = 0;
  int  ring_edges = 0;
  int  core_low_edges = 0;
  int  ring_low_edges = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;
  int  core_from = -1;
  int  ring_from = -1;
  int  core_checked = 0;
  int  ring_checked = 0;
  int  unknowns = 0;
  bit  core_unknown_at_start = 1'b0;
  bit  ring_unknown_at_start = 1'b0;
  int  valid_cycles = 0;
  int  erasures = 0;
  int  marked_erasures = 0;
  int  ring_beats = 0;
  int  scan_unknown_cycles = 0;
  int  scan_unknown_last = -1;

  initial begin
    #0.5;
    core_unknown_at_start = $isunknown({blk_valid, blk_data, ch_erasure_valid, ch_erasure});
    ring_unknown_at_start = $isunknown({ring_out_valid, ring_out_data});
  end

  always @(posedge core_clk) begin
    core_edges++;
    core_low_edges = (core_rst_n === 1'b0) ? core_low_edges + 1 : 0;
    if (core_low_edges == clear_edge && !core_checking) begin
      core_checking = 1'b1;
      core_from = core_edges;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_low_edges = (ring_rst_n === 1'b0) ? ring_low_edges + 1 : 0;
    if (ring_low_edges == clear_edge && !ring_checking) begin
      ring_checking = 1'b1;
      ring_from = ring_edges;
    end
  end

  always @(negedge core_clk) begin
    if (core_checking && !core_done) begin
      core_checked++;
      if ($isunknown({blk_valid, blk_data, ch_erasure_valid, ch_erasure})) begin
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
          $display("unknown core output after edge %0d (pin %b): blk_valid %b blk_data %h ch_erasure_valid %b ch_erasure %b",
            core_edges, core_rst_n, blk_valid, blk_data, ch_erasure_valid, ch_erasure);
        end
      end
      valid_cycles += (blk_valid === 1'b1);
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        erasures += (ch_erasure_valid[c] === 1'b1);
        marked_erasures += (ch_erasure_valid[c] === 1'b1 && ch_erasure[2*c +: 2] != 2'b00);
      end
      if ($isunknown(scan_out)) begin
        scan_unknown_cycles++;
        scan_unknown_last = core_edges;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && !core_done) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        unknowns++;
        if (unknowns <= MAX_REPORTS) begin
          $display("unknown ring output after ring edge %0d (pin %b): ring_out_valid %b ring_out_data %h", ring_edges,
            ring_rst_n, ring_out_valid, ring_out_data);
        end
      end
      ring_beats += (ring_out_valid === 1'b1);
    end
  end

  // RESULT
  initial begin
    wait (core_done);
    @(negedge core_clk);
    $display("outputs unknown before the first edge: core %b ring %b", core_unknown_at_start, ring_unknown_at_start);
    $display("activity: %0d valid output cycles, %0d erasures, %0d of them marked, %0d ring output beats",
      valid_cycles, erasures, marked_erasures, ring_beats);
    $display("scan_out unknown in %0d of %0d core cycles, the last after edge %0d (not checked)", scan_unknown_cycles,
      core_checked, scan_unknown_last);
    if (unknowns == 0 && core_checking && ring_checking && core_unknown_at_start && ring_unknown_at_start
        && valid_cycles > 0 && marked_erasures > 0 && ring_beats > 0) begin
      $display("RESET_X PASS case %s%s core from edge %0d, %0d cycles; ring from edge %0d, %0d cycles", run_case,
        test_mode ? " test_mode 1" : "", core_from, core_checked, ring_from, ring_checked);
      $finish;
    end
    $display("RESET_X FAIL case %s%s core from edge %0d, %0d cycles; ring from edge %0d, %0d cycles; unknown %0d; unknown at start core %b ring %b",
      run_case, test_mode ? " test_mode 1" : "", core_from, core_checked, ring_from, ring_checked, unknowns,
      core_unknown_at_start, ring_unknown_at_start);
    $fatal(1, "reset check failed");
  end

endmodule
