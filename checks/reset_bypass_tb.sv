// Reset synchronizers of both domains, with and without the test-mode bypass from the pins.
`timescale 1ns/1ps

module reset_bypass_tb;

  localparam int NUM_CHANNELS = ind_level_pkg::NUM_CHANNELS;
  localparam int SCAN_CHAINS  = 20;
  localparam real CORE_HALF_NS = 0.4705;
  localparam real RING_HALF_NS = 5.0;
  localparam int PULSES = 4;             // pin pulses per domain and mode
  localparam int MAX_REPORTS = 20;

  logic                      core_clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      ring_rst_n = 1'b0;
  logic                      blk_valid;
  logic [47:0]               blk_data;
  logic [2*NUM_CHANNELS-1:0] ch_erasure;
  logic [NUM_CHANNELS-1:0]   ch_erasure_valid;
  logic                      ring_out_valid;
  logic [15:0]               ring_out_data;
  logic                      test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  jawfish_ind dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .adc_valid        (1'b0),
    .adc_data         (48'd0),
    .blk_valid        (blk_valid),
    .blk_data         (blk_data),
    .ch_strobe        ('0),
    .ch_erasure       (ch_erasure),
    .ch_erasure_valid (ch_erasure_valid),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  initial begin
    #1.0;
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
      #(CORE_HALF_NS);
    end
  end

  initial begin
    #3.137;
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  int checks = 0;
  int errors = 0;

  function automatic void expect_reset(string domain, string mode, string when, logic reset, logic expected);
    checks++;
    if (reset !== expected) begin
      errors++;
      if (errors <= MAX_REPORTS)
        $display("BYPASS %s reset %b, expected %b, %s, %s", domain, reset, expected, mode, when);
    end
  endfunction

  // ONE PULSE
  // The pin falls and rises between clock edges. With test_mode the internal reset follows the pin at once,
  // so it is checked before the next edge. Without it the reset follows through the two synchronizer flops:
  // still low after the first edge, high after the second, and low again two edges after the pin rises.
  task automatic core_pulse(bit bypass);
    string mode = bypass ? "test_mode 1" : "test_mode 0";

    @(negedge core_clk);
    core_rst_n = 1'b0;
    #0.1;
    expect_reset("core", mode, "just after the pin fell", dut.core_reset, bypass);
    @(negedge core_clk);
    expect_reset("core", mode, "one edge after the pin fell", dut.core_reset, bypass);
    @(negedge core_clk);
    expect_reset("core", mode, "two edges after the pin fell", dut.core_reset, 1'b1);
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
    #0.1;
    expect_reset("core", mode, "just after the pin rose", dut.core_reset, !bypass);
    @(negedge core_clk);
    expect_reset("core", mode, "one edge after the pin rose", dut.core_reset, !bypass);
    @(negedge core_clk);
    expect_reset("core", mode, "two edges after the pin rose", dut.core_reset, 1'b0);
    repeat (2) @(negedge core_clk);
  endtask

  task automatic ring_pulse(bit bypass);
    string mode = bypass ? "test_mode 1" : "test_mode 0";

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #1.0;
    expect_reset("ring", mode, "just after the pin fell", dut.ring_reset, bypass);
    @(negedge ring_clk);
    expect_reset("ring", mode, "one edge after the pin fell", dut.ring_reset, bypass);
    @(negedge ring_clk);
    expect_reset("ring", mode, "two edges after the pin fell", dut.ring_reset, 1'b1);
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #1.0;
    expect_reset("ring", mode, "just after the pin rose", dut.ring_reset, !bypass);
    @(negedge ring_clk);
    expect_reset("ring", mode, "one edge after the pin rose", dut.ring_reset, !bypass);
    @(negedge ring_clk);
    expect_reset("ring", mode, "two edges after the pin rose", dut.ring_reset, 1'b0);
    repeat (2) @(negedge ring_clk);
  endtask

  // RUN
  // Both pins start low in func and rise after the minimum lengths, so that the synchronizers hold ones when
  // each pulse starts. Mode changes are made with both pins high and both resets released.
  initial begin
    repeat (32) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    expect_reset("core", "test_mode 0", "after the power-up reset", dut.core_reset, 1'b0);
    expect_reset("ring", "test_mode 0", "after the power-up reset", dut.ring_reset, 1'b0);

    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      #1.0;
      expect_reset("core", "mode change", "pins high", dut.core_reset, 1'b0);
      expect_reset("ring", "mode change", "pins high", dut.ring_reset, 1'b0);
      repeat (PULSES) begin
        fork
          core_pulse(mode[0]);
          ring_pulse(mode[0]);
        join
      end
    end

    $display("BYPASS checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks == 6 + 2 * 2 * PULSES * 6)
      $display("RESET_BYPASS PASS");
    else
      $display("RESET_BYPASS FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("BYPASS watchdog at %0t", $realtime);
    $display("RESET_BYPASS FAIL");
    $finish;
  end

endmodule
