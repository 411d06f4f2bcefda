`timescale 1ns/1ps

module decision_latency_tb;

  localparam int NUM_CHANNELS    = ind_level_pkg::NUM_CHANNELS;
  localparam int SCAN_CHAINS     = 20;
  localparam int CORE_PERIOD_PS  = 941;
  localparam int RING_PERIOD_PS  = 10000;
  localparam int CORE_RESET      = 40;     // core_clk edges with the pin low
  localparam int RING_RESET      = 5;      // ring_clk edges with the pin low
  localparam int WINDOW          = 64;     // cycles of a kurtosis window
  localparam int QUIET_AMPLITUDE = 16;     // q = 2, well under the threshold at RATIO 4.0
  localparam int IMPULSE         = 2047;
  localparam int BURST_AMPLITUDE = 1024;
  localparam int BURST_CYCLES    = 16;
  localparam int SEARCH          = 128;    // cycles to wait for a decision

  // DUT PORTS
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

  // STIMULUS
  // Cycle n is counted as in the specification: inputs driven at the falling edge in cycle n are
  // sampled at edge n, and a register read at the falling edge in cycle m shows cycle m.
  int cycle = -1000;
  int impulse_limit = 12;
  int burst_limit = 16;
  int impulse_cycle [4];
  int burst_window [2];

  function automatic logic [11:0] quiet_sample(int n, int lane);
    return ((n + lane) % 2 == 0) ? 12'(QUIET_AMPLITUDE) : 12'(-QUIET_AMPLITUDE);
  endfunction

  function automatic logic [47:0] cycle_data(int n);
    logic [47:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[12*lane +: 12] = quiet_sample(n, lane);
      for (int index = 0; index < 4; index++) begin
        if (n == impulse_cycle[index] && lane == index) begin
          data[12*lane +: 12] = 12'(IMPULSE);
        end
      end
      for (int index = 0; index < 2; index++) begin
        if (n >= WINDOW * burst_window[index] + 24 && n < WINDOW * burst_window[index] + 24 + BURST_CYCLES) begin
          data[12*lane +: 12] = ((n + lane) % 2 == 0) ? 12'(BURST_AMPLITUDE) : 12'(-BURST_AMPLITUDE);
        end
      end
    end
    return data;
  endfunction

  // MEASUREMENT
  int  impulse_latency [4];
  int  burst_latency [2];
  int  worst_impulse = -1;
  int  worst_burst = -1;
  int  elapsed;
  int  failures = 0;

  task automatic report_failure(string message);
    failures++;
    $display("latency failure: %s", message);
  endtask

  initial begin
    void'($value$plusargs("impulse_limit=%d", impulse_limit));
    void'($value$plusargs("burst_limit=%d", burst_limit));
    impulse_cycle = '{300, 420, 540, 660};
    burst_window = '{14, 20};
    impulse_latency = '{-1, -1, -1, -1};
    burst_latency = '{-1, -1};

    // Reset
    repeat (CORE_RESET) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    cycle = 0;

    // Quiet warm-up, impulses, bursts
    while (cycle < WINDOW * (burst_window[1] + 1) + SEARCH) begin
      adc_valid = 1'b1;
      adc_data = cycle_data(cycle);

      for (int lane = 0; lane < 4; lane++) begin
        elapsed = cycle - impulse_cycle[lane];
        if (elapsed == 0 && dut.u_envelope.impulse_flag[lane] !== 1'b0) begin
          report_failure($sformatf("impulse flag of lane %0d is %b before its impulse in cycle %0d", lane,
            dut.u_envelope.impulse_flag[lane], cycle));
        end
        if (elapsed >= 0 && elapsed <= SEARCH && impulse_latency[lane] < 0
            && dut.u_envelope.impulse_flag[lane] === 1'b1) begin
          impulse_latency[lane] = elapsed;
        end
      end

      for (int index = 0; index < 2; index++) begin
        elapsed = cycle - (WINDOW * burst_window[index] + WINDOW - 1);
        if (elapsed >= 0 && elapsed <= SEARCH && burst_latency[index] < 0
            && dut.u_kurtosis.burst_flag_valid === 1'b1 && dut.u_kurtosis.burst_flag === 1'b1) begin
          burst_latency[index] = elapsed;
        end
      end

      @(negedge core_clk);
      cycle++;
    end

    // Results
    for (int lane = 0; lane < 4; lane++) begin
      if (impulse_latency[lane] < 0) begin
        report_failure($sformatf("no impulse flag on lane %0d within %0d cycles of cycle %0d", lane, SEARCH,
          impulse_cycle[lane]));
      end else begin
        $display("impulse lane %0d input cycle %0d flag at the blanker after %0d cycles", lane, impulse_cycle[lane],
          impulse_latency[lane]);
        worst_impulse = (impulse_latency[lane] > worst_impulse) ? impulse_latency[lane] : worst_impulse;
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (burst_latency[index] < 0) begin
        report_failure($sformatf("no burst flag for window %0d within %0d cycles of its close", burst_window[index],
          SEARCH));
      end else begin
        $display("burst window %0d last input cycle %0d flag valid after %0d cycles", burst_window[index],
          WINDOW * burst_window[index] + WINDOW - 1, burst_latency[index]);
        worst_burst = (burst_latency[index] > worst_burst) ? burst_latency[index] : worst_burst;
      end
    end
    if (worst_impulse > impulse_limit) begin
      report_failure($sformatf("impulse decision after %0d cycles, limit %0d", worst_impulse, impulse_limit));
    end
    if (worst_burst > burst_limit) begin
      report_failure($sformatf("burst flag after %0d cycles, limit %0d", worst_burst, burst_limit));
    end

    if (failures == 0) begin
      $display("LATENCY PASS impulse %0d limit %0d burst %0d limit %0d", worst_impulse, impulse_limit,
        worst_burst, burst_limit);
      $finish;
    end
    $display("LATENCY FAIL impulse %0d limit %0d burst %0d limit %0d failures %0d", worst_impulse, impulse_limit,
      worst_burst, burst_limit, failures);
    $fatal(1, "decision latency failed");
  end

  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

endmodule
