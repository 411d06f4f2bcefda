// Per-pair code stream, held until the window's burst decision is known.
module ind_code (
  input  logic       clk,
  input  logic       reset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       scan_en,           // unused, no clock gate here
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0] final_blank,
  input  logic       burst_flag,
  input  logic       burst_flag_valid,
  input  logic       impulse_armed,
  output logic [3:0] code_pair
);

  localparam int FIRST_STAGE = 20;
  localparam int LAST_STAGE = 79;
  localparam logic [5:0] BURST_LOAD = 6'd14;  // cycle 64w+78

  // IMPULSE BITS
  // The line is longer than the minimum reset, so it is reset rather than flushed.
  logic [1:0] impulse_line [FIRST_STAGE:LAST_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = FIRST_STAGE; k <= LAST_STAGE; k++) begin
        impulse_line[k] <= '0;
      end
    end else begin
      impulse_line[FIRST_STAGE] <= {|final_blank[3:2], |final_blank[1:0]};
      for (int k = FIRST_STAGE + 1; k <= LAST_STAGE; k++) begin
        impulse_line[k] <= impulse_line[k-1];
      end
    end
  end

  // BURST BIT
  // The flag of window w arrives in cycle 64w+73, and the code of its first
  // cycle is formed in cycle 64w+79, when the previous window's codes are done.
  logic [5:0] window_position;  // cycles since reset, modulo 64
  logic       burst_pending;
  logic       burst_current;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_position <= '0;
      burst_pending <= 1'b0;
      burst_current <= 1'b0;
    end else begin
      window_position <= window_position + 6'd1;
      if (burst_flag_valid) begin
        burst_pending <= burst_flag;
      end
      if (window_position == BURST_LOAD) begin
        burst_current <= burst_pending;
      end
    end
  end

  // PAIRS WITHOUT A DECISION
  // Pairs of cycles before the reset, of the envelope's warm-up and within the longest hold-off (255 samples,
  // 64 cycles) of a warm-up sample carry code 11, since no impulse there could have been flagged. The longest
  // hold-off is taken whatever HOLDOFF holds, because a HOLDOFF commit can come while these codes are formed.
  // The envelope arms once after a reset, so the code of cycle u has its decisions when the envelope was armed
  // in cycle u - 60, that is when armed_cycles has reached 139 in cycle u + 79.
  localparam logic [7:0] ARMED_LAG = 8'd139;

  logic [7:0] armed_cycles;  // cycles with the envelope armed since reset, saturating
  logic       decision_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed_cycles <= '0;
    end else if (impulse_armed & (armed_cycles != 8'hff)) begin
      armed_cycles <= armed_cycles + 8'd1;
    end
  end

  assign decision_known = armed_cycles >= ARMED_LAG;

  // CODE REGISTER
  always_ff @(posedge clk) begin
    code_pair <= {burst_current, impulse_line[LAST_STAGE][1], burst_current, impulse_line[LAST_STAGE][0]}
               | {4{~decision_known}};
  end

endmodule
