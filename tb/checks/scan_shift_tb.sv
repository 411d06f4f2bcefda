`timescale 1ns/1ps

module scan_shift_tb;

  localparam int NUM_CHANNELS  = ind_level_pkg::NUM_CHANNELS;
  localparam int SCAN_CHAINS   = 20;
  localparam int MAX_LENGTH    = 4096;
  localparam int MAX_MISMATCHES = 20;

  // DUT PORTS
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
  logic                      scan_en = 1'b1;
  logic                      test_mode = 1'b1;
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

  // CHAINS
  // One hex line a chain: its length in flops, as the stitching reported it. Every SDFH flop
  // inverts, so a chain of odd length returns the complement of what went in.
  logic [15:0] chain_length [SCAN_CHAINS];
  int          shift_cycles;
  int          longest;
  real         period_ns = 10.0;
  string       chain_file = "";

  // PATTERN
  // Each chain gets its own 31-bit maximal-length sequence, so a crossed or shortened chain never
  // reproduces another chain's data.
  bit          pattern [SCAN_CHAINS][MAX_LENGTH];

  task automatic make_patterns();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic [30:0] state = 31'h1234567 + 31'(chain * 7919);
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        pattern[chain][cycle] = state[30];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  // CLOCKS
  // Both clocks run at the shift period, in phase, as in the shift mode of the constraints.
  always #(period_ns / 2.0) core_clk = ~core_clk;
  always #(period_ns / 2.0) ring_clk = ~ring_clk;

  // SHIFT AND COMPARE
  // scan_in changes at the falling edge and is taken at the next rising edge. At falling edge m
  // the flop at position p of a chain holds the bit driven at falling edge m-p, inverted p times,
  // and the last one drives scan_out.
  int   mismatches = 0;
  int   unknowns = 0;
  int   compared = 0;
  int   order_mismatches = 0;
  int   order_compared = 0;
  int   length;
  logic expected;

  function automatic void check_flop(int cycle, int chain, int position, logic qn);
    logic held = pattern[chain][cycle - position] ^ position[0];
    order_compared++;
    if (qn !== held) begin
      order_mismatches++;
      if (order_mismatches <= MAX_MISMATCHES) begin
        $display("order mismatch chain %0d position %0d expected %b actual %b", chain, position, held, qn);
      end
    end
  endfunction

  `include "scan_order.svh"

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL no +chains=FILE");
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      chain_length[chain] = 'x;
    end
    $readmemh(chain_file, chain_length);
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $fatal(1, "SCAN FAIL chain %0d has no length in %s", chain, chain_file);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    shift_cycles = 2 * longest + 64;
    if (shift_cycles > MAX_LENGTH) begin
      $fatal(1, "SCAN FAIL %0d shift cycles exceed the bench's %0d", shift_cycles, MAX_LENGTH);
    end
    make_patterns();

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge core_clk);
      if (cycle == shift_cycles - 1) begin
        check_order(cycle);
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        length = chain_length[chain];
        if (cycle >= length) begin
          expected = pattern[chain][cycle - length] ^ length[0];
          compared++;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if ($isunknown(scan_out[chain])) begin
              unknowns++;
            end
            if (mismatches <= MAX_MISMATCHES) begin
              $display("mismatch chain %0d cycle %0d expected %b actual %b", chain, cycle, expected,
                scan_out[chain]);
            end
          end
        end
      end
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    if (mismatches == 0 && compared > 0 && order_mismatches == 0 && order_compared > 0) begin
      $display("SCAN PASS chains %0d longest %0d cycles %0d outputs compared %0d flops compared %0d period_ns %0.1f",
        SCAN_CHAINS, longest, shift_cycles, compared, order_compared, period_ns);
      $finish;
    end
    $display("SCAN FAIL chains %0d longest %0d cycles %0d outputs compared %0d mismatches %0d unknown %0d flops compared %0d mismatches %0d",
      SCAN_CHAINS, longest, shift_cycles, compared, mismatches, unknowns, order_compared, order_mismatches);
    $fatal(1, "scan shift failed");
  end

endmodule
