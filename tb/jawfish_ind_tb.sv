`timescale 1ns/1ps

module jawfish_ind_tb;

  localparam int NUM_CHANNELS       = ind_level_pkg::NUM_CHANNELS;  // from the level's file list
  localparam int SCAN_CHAINS        = 20;
  localparam int MAX_CORE_LINES     = 131072;
  localparam int MAX_RING_LINES     = 16384;
  localparam int MAX_EVENTS         = 4096;
  localparam int CORE_FIRST_EDGE_PS = 1000;
  localparam int RING_FIRST_EDGE_PS = 3137;
  localparam int RING_PERIOD_PS     = 10000;
  localparam int SAMPLE_LATENCY     = 20;   // core cycles, adc_* to blk_*
  localparam int ERASURE_LATENCY    = 5;    // core cycles, ch_strobe to ch_erasure_valid
  localparam int CORE_RESET_MIN     = 32;   // core_clk edges with the pin low
  localparam int RING_RESET_MIN     = 4;    // ring_clk edges with the pin low
  localparam int MAX_PARTS          = 64;
  localparam int MAX_STATUS_READS   = 1024;
  localparam int MAX_PRINTED        = 200;  // mismatch lines in a run
  localparam int PART_PRINTED       = 10;   // mismatch lines in a part
  localparam int EVENT_SEARCH       = 16;   // channel samples either side of an ideal mark
  localparam int EVENT_TOLERANCE    = 1;    // channel samples
  localparam logic [1:0] ERASED     = 2'b11;  // code of a pair without history, from revision 0x02

  // VECTOR LINES
  typedef struct packed {
    logic [3:0]                    rst_n;
    logic [3:0]                    adc_valid;
    logic [47:0]                   adc_data;
    logic [NUM_CHANNELS-1:0]       ch_strobe;
    logic [3:0]                    check;
    logic [3:0]                    blk_valid;
    logic [47:0]                   blk_data;
    logic [NUM_CHANNELS-1:0]       ch_erasure_valid;
    logic [2*NUM_CHANNELS-1:0]     ch_erasure;
  } core_line_t;

  typedef struct packed {
    logic [3:0]  rst_n;
    logic [3:0]  in_valid;
    logic [15:0] in_data;
    logic [3:0]  check;
    logic [3:0]  out_valid;
    logic [15:0] out_data;
  } ring_line_t;

  typedef struct packed {
    logic [7:0]  channel;
    logic [7:0]  kind;     // 1 impulse, 2 burst
    logic [23:0] first;
    logic [23:0] last;
  } event_line_t;

  // A part is a stretch of the run with checks of its own, judged when its last core line has passed.
  typedef struct packed {
    logic [127:0]                 name;           // ASCII, right-aligned
    logic [31:0]                  first_core;
    logic [31:0]                  last_core;
    logic [31:0]                  first_ring;
    logic [31:0]                  last_ring;
    logic [15:0]                  events;
    logic [15:0]                  status_reads;
    logic [16*NUM_CHANNELS-1:0]   erasures;       // channel c at [16c+15:16c]
    logic [16*NUM_CHANNELS-1:0]   erased;         // code 11
    logic [16*NUM_CHANNELS-1:0]   impulse_marks;  // code bit 0 set
  } part_line_t;

  typedef struct packed {
    logic [7:0]  part;
    logic [31:0] line;     // ring line of the read's beat 0
    logic [31:0] value;
  } status_line_t;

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

  // RUN SETTINGS
  string test_name = "";
  string case_dir = "";
  real   period_ns = 0.0;
  int    core_period_ps = 0;
  int    core_lines = 0;
  int    ring_lines = 0;
  int    event_lines = 0;
  int    part_lines = 0;
  int    status_lines = 0;

  // VECTORS
  logic [31:0]  meta [7];
  logic [$bits(core_line_t)-1:0] core_vector [MAX_CORE_LINES];
  logic [47:0]  ring_vector [MAX_RING_LINES];
  logic [63:0]  event_vector [MAX_EVENTS];
  logic [$bits(part_line_t)-1:0] part_vector [MAX_PARTS];
  logic [71:0]  status_vector [MAX_STATUS_READS];

  // RESULTS
  // Every variable has a start value, because gate-level runs fill the others with ones or noise.
  int  failures = 0;
  int  mismatches = 0;
  int  printed = 0;
  int  core_checked = 0;
  int  ring_checked = 0;
  bit  core_done = 1'b0;
  bit  ring_done = 1'b0;
  bit  finished = 1'b0;

  // STATE SEEN BY THE CHECKS
  int  core_edges = 0;
  int  ring_edges = 0;
  bit  core_known = 1'b0;      // a core reset has acted
  bit  ring_known = 1'b0;      // a ring reset has acted
  int  core_last_reset = -1;   // last core edge with the internal reset asserted
  int  ring_last_reset = -1;
  int  strobe_total [NUM_CHANNELS] = '{default: 0};
  int  strobe_slot [NUM_CHANNELS][8] = '{default: '{default: -1}};
  bit  dut_blk_valid [MAX_CORE_LINES];
  bit  mark_seen [NUM_CHANNELS][MAX_CORE_LINES];
  logic [1:0] mark_code [NUM_CHANNELS][MAX_CORE_LINES];
  int  strobe_line [NUM_CHANNELS][MAX_CORE_LINES];

  // PART STATE
  int  core_part = 0;
  int  status_next = 0;
  logic [15:0] status_high = '0;
  int  part_failures [MAX_PARTS] = '{default: 0};
  int  part_printed [MAX_PARTS] = '{default: 0};
  int  part_status_checked [MAX_PARTS] = '{default: 0};
  int  part_events_checked [MAX_PARTS] = '{default: 0};
  int  part_erasures [NUM_CHANNELS] = '{default: 0};
  int  part_erased [NUM_CHANNELS] = '{default: 0};
  int  part_impulse [NUM_CHANNELS] = '{default: 0};

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // REPORTING
  function automatic void end_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s core cycles %0d (%0d checked) ring cycles %0d (%0d checked) failures %0d",
             test_name, core_lines, core_checked, ring_lines, ring_checked, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d failures in test %s", failures, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FAIL %s", message);
  endfunction

  // PARTS
  function automatic part_line_t part_at(int index);
    return part_line_t'(part_vector[index]);
  endfunction

  function automatic string part_name(int index);
    part_line_t part;
    string      name;

    part = part_at(index);
    name = "";
    for (int i = 15; i >= 0; i--)
      if (part.name[8*i +: 8] != 8'h00)
        name = {name, string'(part.name[8*i +: 8])};
    return name;
  endfunction

  function automatic int part_of_line(string domain, int line);
    for (int p = 0; p < part_lines; p++) begin
      part_line_t part;
      part = part_at(p);
      if (domain == "core" && line >= int'(part.first_core) && line <= int'(part.last_core))
        return p;
      if (domain == "ring" && line >= int'(part.first_ring) && line <= int'(part.last_ring))
        return p;
    end
    return 0;
  endfunction

  // A failure inside a part counts against that part. Printing stops at the limits, the run goes on.
  function automatic void part_failure(int part, string message);
    failures++;
    part_failures[part]++;
    if (part_printed[part] < PART_PRINTED && printed < MAX_PRINTED) begin
      $display("%s [part %s]", message, part_name(part));
      part_printed[part]++;
      printed++;
    end
  endfunction

  // A mismatch is one signal in one cycle.
  function automatic void mismatch(string domain, int cycle, string signal, logic [63:0] expected, logic [63:0] got);
    mismatches++;
    part_failure(part_of_line(domain, cycle), $sformatf("MISMATCH %s cycle %0d%s %s expected 0x%0h got 0x%0h",
                 domain, cycle, cycle_since_reset(domain, cycle), signal, expected, got));
  endfunction

  function automatic void violation(string domain, int cycle, string rule);
    mismatches++;
    part_failure(part_of_line(domain, cycle),
                 $sformatf("CHECK %s cycle %0d%s %s", domain, cycle, cycle_since_reset(domain, cycle), rule));
  endfunction

  // Cycle n of the specification: n = 0 takes the first input after the last reset.
  function automatic string cycle_since_reset(string domain, int cycle);
    bit known;
    int last_reset;

    known      = domain == "core" ? core_known : ring_known;
    last_reset = domain == "core" ? core_last_reset : ring_last_reset;
    if (!known)
      return " (before reset)";
    if (last_reset == cycle - 1)
      return " (in reset)";
    return $sformatf(" (n %0d)", cycle - last_reset - 1);
  endfunction

  // RESET TIMING FROM THE VECTORS
  // The internal reset clears the registers at edge e when the pin was low in line e-2.
  function automatic bit core_reset_at_edge(int edge_index);
    core_line_t line;
    if (edge_index < 2)
      return 1'b0;
    line = core_line_t'(core_vector[edge_index - 2]);
    return line.rst_n[0] == 1'b0;
  endfunction

  function automatic bit ring_reset_at_edge(int edge_index);
    ring_line_t line;
    if (edge_index < 2 || edge_index - 2 >= ring_lines)
      return 1'b0;
    line = ring_line_t'(ring_vector[edge_index - 2]);
    return line.rst_n[0] == 1'b0;
  endfunction

  // LOADING
  function automatic bit flag_ok(logic [3:0] field);
    return !$isunknown(field) && field <= 4'd1;
  endfunction

  task automatic load_case();
    string path;

    for (int i = 0; i < 7; i++)
      meta[i] = '1;
    path = {case_dir, "/", test_name, "/meta.hex"};
    $readmemh(path, meta);
    for (int i = 0; i < 7; i++) begin
      if ($isunknown(meta[i]) || meta[i] == '1) begin
        fail($sformatf("%s is missing or has fewer than 7 lines", path));
        return;
      end
    end
    core_lines   = meta[0];
    ring_lines   = meta[1];
    event_lines  = meta[2];
    part_lines   = meta[5];
    status_lines = meta[6];
    if (meta[3] != core_period_ps) begin
      fail($sformatf("vectors were made for a %0d ps core period, the bench runs %0d ps", meta[3], core_period_ps));
      return;
    end
    if (meta[4] != RING_PERIOD_PS) begin
      fail($sformatf("vectors were made for a %0d ps ring period, the bench runs %0d ps", meta[4], RING_PERIOD_PS));
      return;
    end
    if (core_lines < 1 || core_lines > MAX_CORE_LINES || ring_lines < 1 || ring_lines > MAX_RING_LINES ||
        event_lines > MAX_EVENTS || part_lines < 1 || part_lines > MAX_PARTS || status_lines > MAX_STATUS_READS) begin
      fail($sformatf("line counts out of range: core %0d ring %0d events %0d parts %0d status reads %0d",
                     core_lines, ring_lines, event_lines, part_lines, status_lines));
      return;
    end

    // Unloaded lines keep all ones, which the field checks reject.
    for (int k = 0; k < core_lines; k++)
      core_vector[k] = '1;
    path = {case_dir, "/", test_name, "/core.hex"};
    $readmemh(path, core_vector, 0, core_lines - 1);
    for (int k = 0; k < core_lines; k++) begin
      core_line_t line;
      line = core_line_t'(core_vector[k]);
      if (!flag_ok(line.rst_n) || !flag_ok(line.adc_valid) || !flag_ok(line.check) || !flag_ok(line.blk_valid) ||
          $isunknown(core_vector[k])) begin
        fail($sformatf("%s line %0d is missing or malformed", path, k));
        return;
      end
    end

    for (int m = 0; m < ring_lines; m++)
      ring_vector[m] = '1;
    path = {case_dir, "/", test_name, "/ring.hex"};
    $readmemh(path, ring_vector, 0, ring_lines - 1);
    for (int m = 0; m < ring_lines; m++) begin
      ring_line_t line;
      line = ring_line_t'(ring_vector[m]);
      if (!flag_ok(line.rst_n) || !flag_ok(line.in_valid) || !flag_ok(line.check) || !flag_ok(line.out_valid) ||
          $isunknown(ring_vector[m])) begin
        fail($sformatf("%s line %0d is missing or malformed", path, m));
        return;
      end
    end

    // An empty event list is one line of zeros.
    event_vector[0] = '1;
    for (int i = 0; i < event_lines; i++)
      event_vector[i] = '1;
    path = {case_dir, "/", test_name, "/events.hex"};
    $readmemh(path, event_vector, 0, (event_lines > 0 ? event_lines : 1) - 1);
    if (event_lines == 0 && event_vector[0] !== '0)
      fail($sformatf("%s must hold one line of zeros when there are no events", path));
    for (int i = 0; i < event_lines; i++) begin
      event_line_t entry;
      entry = event_line_t'(event_vector[i]);
      if ($isunknown(event_vector[i]) || int'(entry.channel) >= NUM_CHANNELS || entry.kind < 1 || entry.kind > 2 ||
          entry.first > entry.last) begin
        fail($sformatf("%s line %0d is missing or malformed", path, i));
        return;
      end
    end

    // Parts tile both clocks' lines in order, from line 0 to the last.
    for (int p = 0; p < part_lines; p++)
      part_vector[p] = '1;
    path = {case_dir, "/", test_name, "/parts.hex"};
    $readmemh(path, part_vector, 0, part_lines - 1);
    for (int p = 0; p < part_lines; p++) begin
      part_line_t part;
      part_line_t previous;
      int         core_start;
      int         ring_start;

      part = part_at(p);
      previous = part_at(p > 0 ? p - 1 : 0);
      core_start = p == 0 ? 0 : int'(previous.last_core) + 1;
      ring_start = p == 0 ? 0 : int'(previous.last_ring) + 1;
      if ($isunknown(part_vector[p]) || int'(part.first_core) != core_start || int'(part.first_ring) != ring_start ||
          part.last_core < part.first_core || part.last_ring < part.first_ring ||
          (p == part_lines - 1 && (int'(part.last_core) != core_lines - 1 || int'(part.last_ring) != ring_lines - 1))) begin
        fail($sformatf("%s line %0d is missing or malformed", path, p));
        return;
      end
    end

    status_vector[0] = '1;
    for (int i = 0; i < status_lines; i++)
      status_vector[i] = '1;
    path = {case_dir, "/", test_name, "/status.hex"};
    $readmemh(path, status_vector, 0, (status_lines > 0 ? status_lines : 1) - 1);
    if (status_lines == 0 && status_vector[0] !== '0)
      fail($sformatf("%s must hold one line of zeros when there are no status reads", path));
    for (int i = 0; i < status_lines; i++) begin
      status_line_t read;
      status_line_t previous;
      read = status_line_t'(status_vector[i]);
      previous = status_line_t'(status_vector[i > 0 ? i - 1 : 0]);
      if ($isunknown(status_vector[i]) || int'(read.part) >= part_lines || int'(read.line) + 3 >= ring_lines ||
          (i > 0 && read.line <= previous.line)) begin
        fail($sformatf("%s line %0d is missing or malformed", path, i));
        return;
      end
    end
  endtask

  // Shorter resets than the minimum are outside the specification, so the own checks may not hold.
  task automatic note_short_resets();
    int low_run;

    low_run = 0;
    for (int k = 0; k <= core_lines; k++) begin
      core_line_t line;
      if (k < core_lines)
        line = core_line_t'(core_vector[k]);
      if (k < core_lines && line.rst_n[0] == 1'b0) begin
        low_run++;
      end else begin
        if (low_run > 0 && low_run < CORE_RESET_MIN && k < core_lines)
          $display("NOTE core reset of %0d cycles ending at line %0d is below the minimum", low_run, k);
        low_run = 0;
      end
    end

    low_run = 0;
    for (int m = 0; m <= ring_lines; m++) begin
      ring_line_t line;
      if (m < ring_lines)
        line = ring_line_t'(ring_vector[m]);
      if (m < ring_lines && line.rst_n[0] == 1'b0) begin
        low_run++;
      end else begin
        if (low_run > 0 && low_run < RING_RESET_MIN && m < ring_lines)
          $display("NOTE ring reset of %0d cycles ending at line %0d is below the minimum", low_run, m);
        low_run = 0;
      end
    end
  endtask

  // CLOCKS
  task automatic run_core_clock();
    real high_ns;
    real low_ns;

    high_ns = (core_period_ps / 2) / 1000.0;
    low_ns  = (core_period_ps - core_period_ps / 2) / 1000.0;
    #(CORE_FIRST_EDGE_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_ring_clock();
    #(RING_FIRST_EDGE_PS / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_PS / 2000.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_PS / 2000.0);
    end
  endtask

  // CORE LINES
  task automatic apply_core_line(int k);
    core_line_t line;

    line = core_line_t'(core_vector[k]);
    core_rst_n = line.rst_n[0];
    adc_valid  = line.adc_valid[0];
    adc_data   = line.adc_data;
    ch_strobe  = line.ch_strobe;

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (line.ch_strobe[c]) begin
        strobe_slot[c][k % 8] = strobe_total[c];
        strobe_line[c][strobe_total[c]] = k;
        strobe_total[c]++;
      end else begin
        strobe_slot[c][k % 8] = -1;
      end
    end
  endtask

  task automatic compare_core_line(int k);
    core_line_t line;

    line = core_line_t'(core_vector[k]);
    core_checked++;
    if ($isunknown({blk_valid, blk_data, ch_erasure_valid, ch_erasure}))
      violation("core", k, $sformatf("unknown output blk_valid %b blk_data %h ch_erasure_valid %b ch_erasure %b",
                                     blk_valid, blk_data, ch_erasure_valid, ch_erasure));
    if (blk_valid !== line.blk_valid[0])
      mismatch("core", k, "blk_valid", 64'(line.blk_valid[0]), 64'(blk_valid));
    if (blk_data !== line.blk_data)
      mismatch("core", k, "blk_data", 64'(line.blk_data), 64'(blk_data));
    if (ch_erasure_valid !== line.ch_erasure_valid)
      mismatch("core", k, "ch_erasure_valid", 64'(line.ch_erasure_valid), 64'(ch_erasure_valid));
    if (ch_erasure !== line.ch_erasure)
      mismatch("core", k, "ch_erasure", 64'(line.ch_erasure), 64'(ch_erasure));

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (ch_erasure_valid[c] === 1'b1) begin
        part_erasures[c]++;
        if (ch_erasure[2*c +: 2] === 2'b11)
          part_erased[c]++;
        if (ch_erasure[2*c] === 1'b1)
          part_impulse[c]++;
      end
    end
  endtask

  // The part's own counts of erasures, of 11s and of impulse marks, channel by channel.
  task automatic judge_part_counts(int p);
    part_line_t part;

    part = part_at(p);
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int erasures;
      int erased;
      int impulse;

      erasures = int'(part.erasures[16*c +: 16]);
      erased   = int'(part.erased[16*c +: 16]);
      impulse  = int'(part.impulse_marks[16*c +: 16]);
      if (part_erasures[c] != erasures || part_erased[c] != erased || part_impulse[c] != impulse)
        part_failure(p, $sformatf("PART channel %0d: %0d erasures, %0d with code 11, %0d impulse marks; the model %0d, %0d, %0d",
                                  c, part_erasures[c], part_erased[c], part_impulse[c], erasures, erased, impulse));
      part_erasures[c] = 0;
      part_erased[c]   = 0;
      part_impulse[c]  = 0;
    end
  endtask

  // Rules of the specification that hold for any traffic and settings.
  task automatic check_core_rules(int k);
    bit in_reset;

    in_reset = core_last_reset == k - 1;
    if ($isunknown({blk_valid, blk_data, ch_erasure_valid, ch_erasure})) begin
      violation("core", k, "unknown output after reset");
      return;
    end
    if (in_reset && (blk_valid || blk_data != '0 || ch_erasure_valid != '0 || ch_erasure != '0))
      violation("core", k, "outputs not idle during core reset");
    if (!blk_valid && blk_data != '0)
      violation("core", k, $sformatf("blk_data 0x%0h while blk_valid is low", blk_data));

    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (!ch_erasure_valid[c] && ch_erasure[2*c +: 2] != 2'b00)
        violation("core", k, $sformatf("ch_erasure[%0d] %b while its valid is low", c, ch_erasure[2*c +: 2]));
      if (ch_erasure_valid[c] && !(k >= ERASURE_LATENCY && strobe_slot[c][(k - ERASURE_LATENCY) % 8] >= 0 &&
                                   core_last_reset < k - ERASURE_LATENCY))
        violation("core", k, $sformatf("ch_erasure_valid[%0d] without an accepted strobe %0d cycles earlier",
                                       c, ERASURE_LATENCY));
    end

    // A sample accepted at edge k-20 leaves in cycle k unless a reset came between.
    if (ring_known && k >= SAMPLE_LATENCY) begin
      core_line_t source;
      bit expected;
      source = core_line_t'(core_vector[k - SAMPLE_LATENCY]);
      expected = core_last_reset < k - SAMPLE_LATENCY ? source.adc_valid[0] : 1'b0;
      if (blk_valid != expected)
        violation("core", k, $sformatf("blk_valid %b but adc_valid %0d cycles earlier gives %b",
                                       blk_valid, SAMPLE_LATENCY, expected));
    end
  endtask

  // Each erasure is kept by its channel-sample index for the event check.
  task automatic record_marks(int k);
    if (k < ERASURE_LATENCY)
      return;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int index;
      index = strobe_slot[c][(k - ERASURE_LATENCY) % 8];
      if (ch_erasure_valid[c] === 1'b1 && index >= 0) begin
        mark_seen[c][index] = 1'b1;
        mark_code[c][index] = ch_erasure[2*c +: 2];
      end
    end
  endtask

  task automatic check_core_cycle(int k);
    core_line_t line;

    line = core_line_t'(core_vector[k]);
    if (k > 0 && core_edges != k)
      fail($sformatf("core clock out of step: %0d edges before line %0d", core_edges, k));
    if (k > 0 && core_reset_at_edge(k - 1)) begin
      core_known = 1'b1;
      core_last_reset = k - 1;
    end

    dut_blk_valid[k] = blk_valid === 1'b1;
    if (line.check[0])
      compare_core_line(k);
    if (core_known) begin
      check_core_rules(k);
      record_marks(k);
    end
  endtask

  // Line k is applied, and cycle k judged, at the falling edge before rising edge k.
  task automatic drive_core();
    for (int k = 0; k < core_lines; k++) begin
      if (k > 0)
        @(negedge core_clk);
      check_core_cycle(k);
      apply_core_line(k);
      if (core_part < part_lines && k == int'(part_at(core_part).last_core)) begin
        judge_part_counts(core_part);
        core_part++;
      end
    end
    @(posedge core_clk);
    core_done = 1'b1;
  endtask

  // RING LINES
  task automatic apply_ring_line(int m);
    ring_line_t line;

    line = ring_line_t'(ring_vector[m]);
    ring_rst_n    = line.rst_n[0];
    ring_in_valid = line.in_valid[0];
    ring_in_data  = line.in_data;
  endtask

  task automatic check_ring_cycle(int m);
    ring_line_t line;

    line = ring_line_t'(ring_vector[m]);
    if (m > 0 && ring_edges != m)
      fail($sformatf("ring clock out of step: %0d edges before line %0d", ring_edges, m));
    if (m > 0 && ring_reset_at_edge(m - 1)) begin
      ring_known = 1'b1;
      ring_last_reset = m - 1;
    end

    if (line.check[0]) begin
      ring_checked++;
      if ($isunknown({ring_out_valid, ring_out_data}))
        violation("ring", m, $sformatf("unknown output ring_out_valid %b ring_out_data %h",
                                       ring_out_valid, ring_out_data));
      if (ring_out_valid !== line.out_valid[0])
        mismatch("ring", m, "ring_out_valid", 64'(line.out_valid[0]), 64'(ring_out_valid));
      if (ring_out_data !== line.out_data)
        mismatch("ring", m, "ring_out_data", 64'(line.out_data), 64'(ring_out_data));
    end

    check_status_read(m);

    if (ring_known) begin
      if ($isunknown({ring_out_valid, ring_out_data}))
        violation("ring", m, "unknown output after reset");
      else if (ring_last_reset == m - 1 && (ring_out_valid || ring_out_data != '0))
        violation("ring", m, "outputs not idle during ring reset");
      else if (!ring_out_valid && ring_out_data != '0)
        violation("ring", m, $sformatf("ring_out_data 0x%0h while ring_out_valid is low", ring_out_data));
    end
  endtask

  // A STATUS read leaves its value in beats 1 and 2, ring lines L + 2 and L + 3 for a read whose beat 0 is
  // on line L. The part that holds the read checks the whole value and names the bits that differ.
  task automatic check_status_read(int m);
    status_line_t read;

    if (status_next >= status_lines)
      return;
    read = status_line_t'(status_vector[status_next]);
    if (m == int'(read.line) + 2) begin
      status_high = ring_out_valid === 1'b1 ? ring_out_data : 16'hxxxx;
    end else if (m == int'(read.line) + 3) begin
      logic [31:0] value;
      logic [31:0] differ;

      value = {status_high, ring_out_valid === 1'b1 ? ring_out_data : 16'hxxxx};
      part_status_checked[read.part]++;
      if (value !== read.value) begin
        differ = value ^ read.value;
        part_failure(int'(read.part), $sformatf(
          "STATUS read at ring line %0d: 0x%08h, the model 0x%08h (alignment miss bits differ 0x%02h, unwritten bits 0x%02h, others 0x%08h)",
          read.line, value, read.value, differ[15:8], differ[23:16], differ & 32'hFF0000FF));
      end
      status_next++;
    end
  endtask

  task automatic drive_ring();
    for (int m = 0; m < ring_lines; m++) begin
      if (m > 0)
        @(negedge ring_clk);
      check_ring_cycle(m);
      apply_ring_line(m);
    end
    @(posedge ring_clk);
    ring_done = 1'b1;
  endtask

  // EVENT ALIGNMENT
  function automatic bit marked(int channel, int index, int code_bit);
    return mark_seen[channel][index] && mark_code[channel][index][code_bit];
  endfunction

  // Of the marked runs that reach within EVENT_SEARCH of an event, the one nearest to its ideal
  // ends counts. Neighbouring events then keep their own runs. Returns the largest distance in
  // channel samples, or -1 when an event has no marks at all.
  function automatic int check_events();
    int worst;
    int unmarked;

    worst    = 0;
    unmarked = 0;
    for (int i = 0; i < event_lines; i++) begin
      event_line_t entry;
      int channel;
      int code_bit;
      int ideal_first;
      int ideal_last;
      int low;
      int high;
      int index;
      int best_first;
      int best_last;
      int best_error;

      int part;

      entry       = event_line_t'(event_vector[i]);
      channel     = int'(entry.channel);
      code_bit    = int'(entry.kind) - 1;
      ideal_first = int'(entry.first);
      ideal_last  = int'(entry.last);
      part        = ideal_first < strobe_total[channel] ? part_of_line("core", strobe_line[channel][ideal_first]) : 0;
      part_events_checked[part]++;
      low  = ideal_first - EVENT_SEARCH < 0 ? 0 : ideal_first - EVENT_SEARCH;
      high = ideal_last + EVENT_SEARCH > strobe_total[channel] - 1 ? strobe_total[channel] - 1
                                                                  : ideal_last + EVENT_SEARCH;

      best_first = -1;
      best_last  = -1;
      best_error = -1;
      index = low;
      while (index <= high) begin
        if (marked(channel, index, code_bit)) begin
          int first;
          int last;
          int error;

          // Each run is followed to its ends, also outside the search window.
          first = index;
          last  = index;
          while (first > 0 && marked(channel, first - 1, code_bit))
            first--;
          while (last < strobe_total[channel] - 1 && marked(channel, last + 1, code_bit))
            last++;
          error = first > ideal_first ? first - ideal_first : ideal_first - first;
          if (last - ideal_last > error)
            error = last - ideal_last;
          if (ideal_last - last > error)
            error = ideal_last - last;
          if (best_error < 0 || error < best_error) begin
            best_first = first;
            best_last  = last;
            best_error = error;
          end
          index = last + 1;
        end else begin
          index++;
        end
      end

      if (best_error < 0) begin
        part_failure(part, $sformatf("event %0d on channel %0d (%s, samples %0d to %0d) has no marked channel sample",
                                     i, channel, code_bit == 1 ? "burst" : "impulse", ideal_first, ideal_last));
        unmarked++;
        continue;
      end
      if (best_error > 0)
        $display("event %0d channel %0d %s: marked %0d to %0d, ideal %0d to %0d, error %0d",
                 i, channel, code_bit == 1 ? "burst" : "impulse", best_first, best_last, ideal_first, ideal_last,
                 best_error);
      if (best_error > EVENT_TOLERANCE)
        part_failure(part, $sformatf("event %0d on channel %0d is marked %0d channel samples away from its ideal position",
                                     i, channel, best_error));
      if (best_error > worst)
        worst = best_error;
    end
    $display("events %0d, %0d without marks, largest alignment error %0d channel samples",
             event_lines, unmarked, worst);
    return unmarked > 0 ? -1 : worst;
  endfunction

  // ERASED CHANNEL SAMPLES
  // Every erased sample is compared in its own line already. The count shows where a run has them, and
  // the lengths of their unbroken runs are the figures that the specification bounds.
  task automatic report_erased();
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      int    expected;
      int    seen;
      int    length;
      string lengths;

      expected = 0;
      for (int k = 0; k < core_lines; k++) begin
        core_line_t line;
        line = core_line_t'(core_vector[k]);
        if (line.check[0] && line.ch_erasure_valid[c] && line.ch_erasure[2*c +: 2] == ERASED)
          expected++;
      end

      seen    = 0;
      length  = 0;
      lengths = "";
      for (int index = 0; index <= strobe_total[c]; index++) begin
        if (index < strobe_total[c] && mark_seen[c][index] && mark_code[c][index] == ERASED) begin
          seen++;
          length++;
        end else if (length > 0) begin
          lengths = {lengths, lengths == "" ? "" : " ", $sformatf("%0d", length)};
          length = 0;
        end
      end

      if (expected > 0 || seen > 0)
        $display("ERASED channel %0d: %0d channel samples (model %0d), in runs of %s", c, seen, expected, lengths);
      if (seen != expected)
        fail($sformatf("channel %0d has %0d erased channel samples, the model %0d", c, seen, expected));
    end
  endtask

  // PART VERDICTS
  // Each part passes only with no failure of its own and with every status read and event that the
  // vectors give it checked.
  task automatic report_parts();
    for (int p = 0; p < part_lines; p++) begin
      part_line_t part;

      part = part_at(p);
      if (p >= core_part)
        part_failure(p, "PART its last core line was never reached");
      if (part_status_checked[p] != int'(part.status_reads))
        part_failure(p, $sformatf("PART %0d status reads checked, the vectors give %0d", part_status_checked[p],
                                  part.status_reads));
      if (part_events_checked[p] != int'(part.events))
        part_failure(p, $sformatf("PART %0d events checked, the vectors give %0d", part_events_checked[p], part.events));
      $display("PART %s core lines %0d to %0d, ring lines %0d to %0d: %0d status reads, %0d events, %s",
               part_name(p), part.first_core, part.last_core, part.first_ring, part.last_ring, part_status_checked[p],
               part_events_checked[p], part_failures[p] == 0 ? "PASS" : $sformatf("FAIL (%0d failures)", part_failures[p]));
    end
  endtask

  // WORKLOAD FIGURES
  // The steady window runs from the first to the last valid output after the last core reset.
  task automatic report_figures();
    int last_reset;
    int first_input;
    int first_output;
    int last_output;
    int valid_cycles;
    int alignment_error;

    last_reset = -1;
    for (int e = 0; e < core_lines; e++)
      if (core_reset_at_edge(e))
        last_reset = e;
    if (last_reset < 0) begin
      fail("no core reset in the vectors, so no figure can be measured");
      return;
    end

    first_input = -1;
    for (int k = last_reset + 1; k < core_lines && first_input < 0; k++) begin
      core_line_t line;
      line = core_line_t'(core_vector[k]);
      if (line.adc_valid[0])
        first_input = k;
    end
    first_output = -1;
    last_output  = -1;
    valid_cycles = 0;
    for (int k = first_input + 1; first_input >= 0 && k < core_lines; k++) begin
      if (dut_blk_valid[k]) begin
        if (first_output < 0)
          first_output = k;
        last_output = k;
        valid_cycles++;
      end
    end
    if (first_output < 0) begin
      fail("no valid output after the last core reset, so no throughput or latency can be measured");
      return;
    end
    if (event_lines == 0) begin
      fail("the workload has no events, so no alignment error can be measured");
      return;
    end

    alignment_error = check_events();
    $display("FIGURE samples_per_cycle %.3f", 4.0 * valid_cycles / (last_output - first_output + 1));
    $display("FIGURE latency_cycles %0d", first_output - first_input);
    if (alignment_error >= 0)
      $display("FIGURE alignment_error_samples %0d", alignment_error);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      end_run();
    end
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    $display("test %s from %s/%s, core period %0d ps", test_name, case_dir, test_name, core_period_ps);

    load_case();
    if (failures != 0)
      end_run();
    note_short_resets();
    for (int k = 0; k < core_lines; k++) begin
      dut_blk_valid[k] = 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        mark_seen[c][k] = 1'b0;
        mark_code[c][k] = 2'b00;
      end
    end

    fork
      run_core_clock();
      run_ring_clock();
      drive_core();
      drive_ring();
    join_none

    // Watchdog at one microsecond past the longer vector file
    fork
      begin
        real limit_ns;
        limit_ns = (CORE_FIRST_EDGE_PS + real'(core_lines) * core_period_ps) / 1000.0;
        if ((RING_FIRST_EDGE_PS + real'(ring_lines) * RING_PERIOD_PS) / 1000.0 > limit_ns)
          limit_ns = (RING_FIRST_EDGE_PS + real'(ring_lines) * RING_PERIOD_PS) / 1000.0;
        #(limit_ns + 1000.0);
        fail("watchdog: the vectors did not finish in time");
        end_run();
      end
    join_none

    wait (core_done && ring_done);
    $display("vectors done at %0t", $realtime);
    report_erased();
    if (test_name != "workload" && event_lines > 0)
      void'(check_events());
    else if (test_name == "workload")
      report_figures();
    report_parts();
    end_run();
  end

endmodule
