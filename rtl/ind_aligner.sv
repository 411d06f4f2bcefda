// Channel aligner: code widening, map write and read-back, erasure output.
module ind_aligner #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  code_pair,
  input  logic        cfg_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] cfg_span,       // bit 0 unused, H = SPAN >> 1
  input  logic [12:0] cfg_delay,
  input  logic [23:0] cfg_phase_inc,  // bits [23:12] unused
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ch_strobe,
  output logic [1:0]  ch_erasure,
  output logic        ch_erasure_valid,
  output logic        miss_event,
  output logic        unwritten_event,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata
);

  // Map slots for channels 0 to 7. The SRAM inputs are registers, so each
  // access is set up in the cycle before its slot.
  localparam logic [3:0] WRITE_SETUP = 4'(CHANNEL);
  localparam logic [3:0] READ_SETUP = 4'(CHANNEL + 8);
  localparam logic [3:0] WRITE_SLOT = 4'(CHANNEL + 1);
  localparam logic [3:0] READ_SLOT = 4'(CHANNEL + 9);
  localparam logic [7:0] WRITE_LAG = 8'd6;  // word k is written in frame k+6
  localparam logic [7:0] VALID_AGE = 8'd240;

  // CYCLE COUNT
  logic [11:0] cycle;  // n since reset, modulo 4096

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 12'd1;
    end
  end

  // SPAN CHANGE
  // A new H restarts the history: the first pairs widened with it are
  // marked 11 for a whole new span, and every word that holds a pair widened
  // with the old H is never counted. That is each word whose write set-up
  // comes up to 15 + c cycles after the cycle in which the change is seen.
  localparam logic [4:0] RESTART_WRITES = 5'(15 + CHANNEL);

  logic [10:0] half_span;
  logic [10:0] last_half_span;
  logic        span_changed;
  logic [4:0]  restart_count;

  always_ff @(posedge clk) begin
    last_half_span <= half_span;
  end

  assign span_changed = (half_span != last_half_span);

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_count <= '0;
    end else if (span_changed) begin
      restart_count <= RESTART_WRITES;
    end else if (restart_count != 5'd0) begin
      restart_count <= restart_count - 5'd1;
    end
  end

  // WIDENING
  // Both pairs of a cycle are handled at once: the odd pair sees the count
  // that the even pair leaves, one lower or reloaded.
  logic [3:0]  code_in;
  logic [11:0] hold_length;         // 2H
  logic [11:0] hold_after_load;     // 2H - 1, or 0
  logic [11:0] hold_count [2];      // impulse, burst
  logic [11:0] next_hold_count [2];
  logic [3:0] next_widened;
  logic [3:0] widened;              // same layout as code_pair

  assign half_span = cfg_span[11:1];
  assign code_in = code_pair | {4{span_changed}};
  assign hold_length = {half_span, 1'b0};
  assign hold_after_load = (half_span == 11'd0) ? 12'd0 : {half_span - 11'd1, 1'b1};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      next_widened[b] = code_in[b] | (hold_count[b] != 12'd0);
      next_widened[2+b] = code_in[2+b] | (code_in[b] & (half_span != 11'd0)) | (~code_in[b] & (hold_count[b] > 12'd1));
      if (code_in[2+b]) begin
        next_hold_count[b] = hold_length;
      end else if (code_in[b]) begin
        next_hold_count[b] = hold_after_load;
      end else if (hold_count[b] > 12'd1) begin
        next_hold_count[b] = hold_count[b] - 12'd2;
      end else begin
        next_hold_count[b] = 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count[0] <= '0;
      hold_count[1] <= '0;
    end else begin
      hold_count[0] <= next_hold_count[0];
      hold_count[1] <= next_hold_count[1];
    end
  end

  always_ff @(posedge clk) begin
    widened <= next_widened;
  end

  // PACKING
  // Word k stays in the word hold register from cycle 16k+97 to 16k+104, while
  // the channels write it. Codes 0 to 6 of word k+1 wait in the pack register
  // meanwhile, and codes 8 to 15 shift straight into the upper half after it.
  logic [27:0] pack;
  logic [31:0] word_lower;  // word hold register, codes 0 to 7
  logic [31:0] word_upper;  // codes 8 to 15
  logic        lower_clk;
  logic        upper_clk;

  always_ff @(posedge clk) begin
    pack <= {widened, pack[27:4]};
  end

  ind_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      ((cycle[3:0] == 4'd8) | reset),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  ind_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      ((cycle[3:0] > 4'd8) | (cycle[3:0] == 4'd0) | reset),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    word_lower <= {widened, pack};
  end

  always_ff @(posedge upper_clk) begin
    word_upper <= {widened, word_upper[31:4]};
  end

  assign ram_wdata = {word_upper, word_lower};

  // MAP ACCESS
  logic        write_setup;
  logic        read_setup;
  logic [7:0]  write_word;
  logic [7:0]  read_frame;
  logic [7:0]  read_word;

  assign write_setup = (cycle[3:0] == WRITE_SETUP);
  assign read_setup = (cycle[3:0] == READ_SETUP);
  assign write_word = cycle[11:4] - WRITE_LAG;
  assign read_frame = cycle[11:4];
  assign read_word = 8'(({read_frame, 5'd0} + 13'd64 + {2'd0, half_span} - cfg_delay) >> 5);

  always_ff @(posedge clk) begin
    if (reset) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= cfg_enable & (write_setup | read_setup);
      ram_we <= cfg_enable & write_setup;
    end
  end

  always_ff @(posedge clk) begin
    if (write_setup) begin
      ram_addr <= write_word;
    end else if (read_setup) begin
      ram_addr <= read_word;
    end
  end

  // WRITTEN WORDS
  logic [8:0] words_written;  // wc, saturating at 256
  logic [7:0] last_word;      // lw
  logic       history_fresh;  // words set up from now on hold pairs after the last core reset
  logic       history_counted;

  // Words set up up to cycle 88 after a core reset hold pairs of cycles
  // before it. Cycle 88 is the first with cycle bits 6, 4 and 3 all set.
  always_ff @(posedge clk) begin
    if (reset) begin
      history_fresh <= 1'b0;
    end else if (cycle[6] & cycle[4] & cycle[3]) begin
      history_fresh <= 1'b1;
    end
  end

  assign history_counted = history_fresh & (restart_count == 5'd0);

  always_ff @(posedge clk) begin
    if (reset | ~cfg_enable | span_changed) begin
      words_written <= '0;
      last_word <= '0;
    end else if (write_setup) begin
      if (~words_written[8] & history_counted) begin
        words_written <= words_written + 9'd1;
      end
      last_word <= write_word;
    end
  end

  // WORD BUFFER
  // The SRAM drives rd_out only in the cycle after a read, so the entry is
  // loaded at the end of that cycle.
  logic        read_capture;
  logic [7:0]  word_age;
  logic        word_written;
  logic [63:0] entry_word    [4];
  logic [5:0]  entry_tag     [4];      // word address bits [7:2]; bits [1:0] are the entry
  logic        entry_valid   [4];
  logic [3:0]  entry_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= ram_ce & ~ram_we;
    end
  end

  assign word_age = last_word - ram_addr;
  assign word_written = (word_age < VALID_AGE) & ({1'b0, word_age} < words_written);

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [63:0] word;
    logic [5:0]  tag;
    logic        valid;

    ind_clock_gate u_gate (
      .clk         (clk),
      .enable      ((read_capture & (ram_addr[1:0] == 2'(e))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= ram_rdata;
      tag <= ram_addr[7:2];
      valid <= word_written;
    end

    assign entry_word[e] = word;
    assign entry_tag[e] = tag;
    assign entry_valid[e] = valid;
  end

  always_ff @(posedge clk) begin
    if (reset | ~cfg_enable | span_changed) begin
      entry_present <= '0;
    end else if (read_capture) begin
      entry_present[ram_addr[1:0]] <= 1'b1;
    end
  end

  // STROBE PATH
  logic strobe_port;   // sampled at edge n
  logic strobe_stage;  // placement stage, cycle n+2

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_port <= 1'b0;
      strobe_stage <= 1'b0;
    end else begin
      strobe_port <= ch_strobe;
      strobe_stage <= strobe_port;
    end
  end

  // PHASE ACCUMULATOR
  // Only the phase within the cycle is carried. The pair part is set again
  // from the write position at every strobe, so bits [23:12] of the
  // increment have no effect.
  logic [23:0] phase;
  logic [11:0] strobe_pair;  // (2n - Dn) >> 1 for the strobe of edge n
  logic [11:0] phase_sum;
  logic        lookup_pending;

  assign strobe_pair = 12'(({cycle, 1'b0} - 13'd4 + {2'd0, half_span} - cfg_delay) >> 1);
  assign phase_sum = phase[11:0] + cfg_phase_inc[11:0];

  always_ff @(posedge clk) begin
    if (reset | ~cfg_enable) begin
      phase <= '0;
    end else if (strobe_stage) begin
      phase <= {strobe_pair, phase_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= strobe_stage & cfg_enable;
    end
  end

  // LOOKUP
  // The pair code and the tag test of every entry are formed side by side,
  // and the entry is chosen last.
  logic [12:0] read_index;  // r
  logic [1:0]  entry;
  logic [1:0]  entry_pair  [4];
  logic [3:0]  entry_match;
  logic        tag_match;
  logic        entry_hit;
  logic [1:0]  entry_code;

  assign read_index = phase[23:11];
  assign entry = read_index[6:5];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_pair[e] = entry_word[e][2*read_index[4:0] +: 2];
      entry_match[e] = entry_present[e] & (entry_tag[e] == read_index[12:7]);
    end
  end

  assign tag_match = entry_match[entry];
  assign entry_hit = tag_match & entry_valid[entry];
  assign entry_code = entry_pair[entry] & {2{entry_hit}};

  // ERASURE OUTPUT
  logic       lookup_valid;  // placement stage, cycle n+4
  logic [1:0] lookup_code;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_code <= '0;
      miss_event <= 1'b0;
      unwritten_event <= 1'b0;
    end else begin
      lookup_valid <= lookup_pending;
      lookup_code <= entry_code & {2{lookup_pending}};
      miss_event <= lookup_pending & entry_present[entry] & ~tag_match;
      unwritten_event <= lookup_pending & (~entry_present[entry] | (tag_match & ~entry_valid[entry]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ch_erasure_valid <= 1'b0;
      ch_erasure <= '0;
    end else begin
      ch_erasure_valid <= lookup_valid;
      ch_erasure <= lookup_code | {2{miss_event | unwritten_event}};
    end
  end

  // MAP ACCESS CHECKS
`ifndef SYNTHESIS
  // The assertions below wait for the first reset edge of this clock, because the registers start in
  // any state at power-up. The bit exists in simulation only.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) ~(write_setup & read_setup));

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) ram_ce |-> (ram_we ? (cycle[3:0] == WRITE_SLOT) : (cycle[3:0] == READ_SLOT)));

  assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_on) ram_we |-> ram_ce);
`endif

endmodule
