`timescale 1ns/1ps

module test_exit_tb;

  localparam int NUM_CHANNELS   = ind_level_pkg::NUM_CHANNELS;
  localparam int SCAN_CHAINS    = 20;
  localparam int CORE_PERIOD_PS = 941;
  localparam int RING_PERIOD_PS = 10000;
  localparam int CORE_RESET_MIN = 32;     // core_clk edges with the pin low
  localparam int RING_RESET_MIN = 4;      // ring_clk edges with the pin low
  localparam int CLEAR_EDGE     = 3;      // edge E'+2, counting E' as the first edge with test_mode at 0
  localparam int ACCEPT_EDGE    = 3;      // edge E+2, counting E as the first edge that samples the pin high
  localparam int BLANK_DELAY    = 20;     // cycles from adc_* to blk_*
  localparam int CAPTURE_CYCLES = 200;    // core cycles in capture before the exit
  localparam int READ_CYCLE     = 2000;   // core cycles from the release to the ring read
  localparam int RUN_CYCLES     = 3000;   // core cycles from the release to the end
  localparam int MAX_EDGES      = 4096;
  localparam int MAX_REPORTS    = 5;      // printed failures of each item

  localparam logic [7:0]  READ_ADDRESS = 8'h05;          // ENVELOPE
  localparam logic [31:0] READ_DEFAULT = 32'h0000_0C40;

  // DUT PORTS
  // Every input is driven to a known value from time 0, and every register starts unknown.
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
  logic                      scan_en = 1'b0;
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

  // Edge counts, stepped where the inputs are recorded
  int core_edges = 0;
  int ring_edges = 0;

  // DAMAGE
  // core_only releases the core alone from test: the ring pin stays high throughout, so the ring
  // keeps its scanned state.
  string damage = "none";
  bit    started = 1'b0;

  initial begin
    void'($value$plusargs("damage=%s", damage));
    if (!(damage inside {"none", "core_only"})) begin
      $fatal(1, "TEST_EXIT FAIL +damage=%s, expected none or core_only", damage);
    end
    started = 1'b1;
  end

  // EXIT SEQUENCE
  // Capture state first (test_mode 1, scan_en 0, both pins high), then both pins low. test_mode
  // falls only after two ring edges, when both synchronizers hold the low pins, so that the
  // internal resets do not drop for a cycle as the bypass hands over to them.
  int  exit_core_edge = -1;
  int  exit_ring_edge = -1;
  int  release_core_edge = -1;
  int  release_ring_edge = -1;
  bit  exit_done = 1'b0;
  bit  core_released = 1'b0;
  bit  ring_released = 1'b0;

  initial begin
    wait (started);
    repeat (CAPTURE_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b0;
    if (damage != "core_only") begin
      ring_rst_n = 1'b0;
    end

    repeat (2) @(posedge ring_clk);
    @(negedge core_clk);
    test_mode = 1'b0;
    exit_core_edge = core_edges;
    exit_ring_edge = ring_edges;
    exit_done = 1'b1;

    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        release_core_edge = core_edges;
        core_released = 1'b1;
      end
      begin
        repeat (RING_RESET_MIN) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        release_ring_edge = ring_edges;
        ring_released = 1'b1;
      end
    join
  end

  // SAMPLES AND STROBES
  // Quiet noise of magnitude 64 to 127 in every lane with adc_valid low about one cycle in 16. The
  // 64-sample power then stays well inside 4 times its average (RATIO 4.0), so no impulse is
  // flagged. Channel c strobes every c+2 cycles.
  logic [31:0] noise = 32'h1F2E3D4C;
  int          run_cycle = 0;
  bit          run_done = 1'b0;

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    wait (started);
    forever begin
      @(negedge core_clk);
      noise = step(step(step(step(step(step(step(step(noise))))))));
      adc_valid = (noise[31:28] != 4'd0);
      for (int lane = 0; lane < 4; lane++) begin
        logic [11:0] magnitude;
        magnitude = {6'd1, noise[7*lane +: 6]};
        adc_data[12*lane +: 12] = noise[7*lane+6] ? -magnitude : magnitude;
      end
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        ch_strobe[c] = (core_edges % (c + 2) == 0);
      end
      if (core_released) begin
        run_cycle++;
        if (run_cycle == RUN_CYCLES) begin
          run_done = 1'b1;
        end
      end
    end
  end

  // RING READ
  // The only frame of the run, well after the release.
  logic [15:0] read_beats [3];
  bit          frame_sent = 1'b0;

  initial begin
    read_beats[0] = {4'h1, 1'b0, 3'b000, READ_ADDRESS};
    read_beats[1] = 16'hA5A5;
    read_beats[2] = 16'h5A5A;
    wait (run_cycle >= READ_CYCLE && ring_released);
    for (int index = 0; index < 3; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = read_beats[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    frame_sent = 1'b1;
  end

  // CHECKS
  // Each failure is counted under its item, and the first few of each are printed.
  int errors = 0;
  int item_errors [string];
  int item_first [string];
  bit core_unknown_at_start = 1'b0;
  bit ring_unknown_at_start = 1'b0;
  bit shadows_unknown_at_start = 1'b0;

  task automatic report(string item, int at_edge, string text);
    errors++;
    if (!item_errors.exists(item)) begin
      item_errors[item] = 0;
      item_first[item] = at_edge;
    end
    item_errors[item]++;
    if (item_errors[item] <= MAX_REPORTS) begin
      $display("%s: %s", item, text);
    end
  endtask

  initial begin
    #0.5;
    core_unknown_at_start = $isunknown({blk_valid, blk_data, ch_erasure_valid, ch_erasure});
    ring_unknown_at_start = $isunknown({ring_out_valid, ring_out_data});
`ifdef TEST_EXIT_SHADOWS
    shadows_unknown_at_start = $isunknown({dut.u_shadow.cfg_ratio, dut.u_shadow.cfg_ch_enable, dut.commit_req});
`else
    shadows_unknown_at_start = 1'b1;
`endif
  end

  // Input history by core edge. A sample counts from edge E+2 after the release. Before that the
  // delay line is flushed with zeros, so a cleared stage is the expected output.
  logic        in_valid_history [MAX_EDGES];
  logic [47:0] in_data_history [MAX_EDGES];
  int          accept_edge = -1;
  int          high_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    high_edges = (core_released && core_rst_n === 1'b1) ? high_edges + 1 : 0;
    if (high_edges == ACCEPT_EDGE && accept_edge < 0) begin
      accept_edge = core_edges;
    end
    if (core_edges < MAX_EDGES) begin
      in_valid_history[core_edges] = (accept_edge >= 0) & adc_valid;
      in_data_history[core_edges] = (accept_edge >= 0 && adc_valid) ? adc_data : '0;
    end
  end

  // Core outputs from edge E'+2 after test_mode falls: idle up to the release, then known, blk_* equal
  // to the input 20 cycles earlier, and no erasure while every channel is disabled.
  int  core_checked = 0;
  int  compared_valid = 0;
  int  compared_nonzero = 0;
  int  strobes_after_release = 0;

  always @(negedge core_clk) begin
    if (exit_done && !run_done && core_edges >= exit_core_edge + CLEAR_EDGE) begin
      core_checked++;
      if ($isunknown({blk_valid, blk_data, ch_erasure_valid, ch_erasure})) begin
        report("core unknown", core_edges, $sformatf(
          "after edge %0d: blk_valid %b blk_data %h ch_erasure_valid %b ch_erasure %b", core_edges, blk_valid,
          blk_data, ch_erasure_valid, ch_erasure));
      end else if (!core_released && {blk_valid, blk_data, ch_erasure_valid, ch_erasure} != '0) begin
        report("core idle", core_edges, $sformatf("output not idle in reset after edge %0d", core_edges));
      end

      if (core_released) begin
        int source;
        logic        expected_valid;
        logic [47:0] expected_data;
        source = core_edges - BLANK_DELAY + 1;
        expected_valid = in_valid_history[source];
        expected_data = in_data_history[source];
        if (blk_valid !== expected_valid || blk_data !== expected_data) begin
          report("core samples", core_edges, $sformatf(
            "after edge %0d: blk_valid %b blk_data %h, expected %b %h of edge %0d", core_edges, blk_valid, blk_data,
            expected_valid, expected_data, source));
        end
        compared_valid += expected_valid;
        compared_nonzero += (expected_data != '0);
        strobes_after_release += $countones(ch_strobe);
        if (ch_erasure_valid !== '0 || ch_erasure !== '0) begin
          report("core erasure", core_edges, $sformatf("after edge %0d: ch_erasure_valid %b ch_erasure %b", core_edges,
            ch_erasure_valid, ch_erasure));
        end
      end
    end
  end

  // Shadow registers at their defaults after the release, read by name in the RTL only
`ifdef TEST_EXIT_SHADOWS
  int shadow_checked = 0;

  always @(negedge core_clk) begin
    if (core_released && !run_done) begin
      shadow_checked++;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        if (dut.u_shadow.cfg_ch_enable[c] !== 1'b0 || dut.u_shadow.cfg_ch_span[12*c +: 12] !== 12'd0
            || dut.u_shadow.cfg_ch_delay[13*c +: 13] !== 13'd1024
            || dut.u_shadow.cfg_ch_phase_inc[24*c +: 24] !== 24'd0) begin
          report("core shadows", core_edges, $sformatf(
            "channel %0d after edge %0d: enable %b span %h delay %h phase_inc %h", c, core_edges,
            dut.u_shadow.cfg_ch_enable[c], dut.u_shadow.cfg_ch_span[12*c +: 12], dut.u_shadow.cfg_ch_delay[13*c +: 13],
            dut.u_shadow.cfg_ch_phase_inc[24*c +: 24]));
        end
      end
      if (dut.u_shadow.cfg_guard !== 6'd0 || dut.u_shadow.cfg_holdoff !== 8'd0 || dut.u_shadow.cfg_ratio !== 8'h40
          || dut.u_shadow.cfg_iir_shift !== 5'd12 || dut.u_shadow.cfg_k !== 12'h030) begin
        report("core shadows", core_edges, $sformatf(
          "after edge %0d: guard %h holdoff %h ratio %h iir_shift %h k %h", core_edges, dut.u_shadow.cfg_guard,
          dut.u_shadow.cfg_holdoff, dut.u_shadow.cfg_ratio, dut.u_shadow.cfg_iir_shift, dut.u_shadow.cfg_k));
      end
      if (dut.commit_req !== 1'b0 || dut.commit_ack !== 1'b0) begin
        report("core shadows", core_edges, $sformatf("after edge %0d: commit request %b acknowledge %b", core_edges,
          dut.commit_req, dut.commit_ack));
      end
    end
  end
`endif

  // Ring outputs from ring edge E'+2 after test_mode falls: idle until the read arrives, then its
  // three beats one cycle after their input, with the register's value in beats 1 and 2.
  logic        expected_out_valid = 1'b0;
  logic [15:0] expected_out_data = '0;
  int          beats_in = 0;
  int          beats_out = 0;
  int          ring_checked = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    expected_out_valid = 1'b0;
    expected_out_data = '0;
    if (ring_in_valid) begin
      case (beats_in)
        0: expected_out_data = ring_in_data;
        1: expected_out_data = READ_DEFAULT[31:16];
        default: expected_out_data = READ_DEFAULT[15:0];
      endcase
      expected_out_valid = 1'b1;
      beats_in++;
    end
  end

  always @(negedge ring_clk) begin
    if (exit_done && !run_done && ring_edges >= exit_ring_edge + CLEAR_EDGE) begin
      ring_checked++;
      beats_out += (ring_out_valid === 1'b1);
      if ($isunknown({ring_out_valid, ring_out_data})) begin
        report("ring unknown", ring_edges, $sformatf("after ring edge %0d: ring_out_valid %b ring_out_data %h",
          ring_edges, ring_out_valid, ring_out_data));
      end else if (ring_out_valid !== expected_out_valid || ring_out_data !== expected_out_data) begin
        report("ring beats", ring_edges, $sformatf(
          "after ring edge %0d: ring_out_valid %b ring_out_data %h, expected %b %h (%0d beats in)", ring_edges,
          ring_out_valid, ring_out_data, expected_out_valid, expected_out_data, beats_in));
      end
    end
  end

  // RESULT
  // The run also fails if it did not start unknown, if the read or the comparison of samples did
  // not take place, or if no strobe came after the release.
  initial begin
    wait (run_done);
    @(negedge core_clk);
    $display("unknown before the first edge: core outputs %b ring outputs %b", core_unknown_at_start,
      ring_unknown_at_start);
    $display("exit: test_mode low after core edge %0d and ring edge %0d, core pin released after edge %0d, ring pin %s",
      exit_core_edge, exit_ring_edge, release_core_edge,
      damage == "core_only" ? "never low" : $sformatf("released after ring edge %0d", release_ring_edge));
    $display("samples: first accepted at edge %0d, %0d valid and %0d nonzero cycles compared, %0d strobes",
      accept_edge, compared_valid, compared_nonzero, strobes_after_release);
    $display("ring: %0d beats in, %0d beats out, %0d ring cycles checked", beats_in, beats_out, ring_checked);
`ifdef TEST_EXIT_SHADOWS
    $display("shadows: unknown before the first edge %b, checked by name in %0d core cycles", shadows_unknown_at_start,
      shadow_checked);
`else
    $display("shadows: not read by name (netlist), only through the outputs");
`endif
    foreach (item_errors[item]) begin
      $display("failed %s: %0d times, first after edge %0d of its clock", item, item_errors[item], item_first[item]);
    end
    if (errors == 0 && core_unknown_at_start && ring_unknown_at_start && shadows_unknown_at_start && frame_sent
        && beats_in == 3 && beats_out == 3 && compared_valid > RUN_CYCLES / 2 && compared_nonzero > RUN_CYCLES / 2
        && strobes_after_release > 0) begin
      $display("TEST_EXIT PASS damage %s, core %0d cycles, ring %0d cycles checked", damage, core_checked,
        ring_checked);
      $finish;
    end
    $display("TEST_EXIT FAIL damage %s, core %0d cycles, ring %0d cycles checked, %0d errors", damage, core_checked,
      ring_checked, errors);
    $fatal(1, "test exit check failed");
  end

endmodule
