// Sliding-power envelope detector with a slow IIR reference.
module ind_envelope (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        sq_valid,
  input  logic [63:0] sq_q,
  input  logic [7:0]  cfg_ratio,
  input  logic [4:0]  cfg_iir_shift,
  output logic [3:0]  impulse_flag,
  output logic        impulse_event,
  output logic        impulse_armed
);

  // Q HISTORY
  // The gate closes after 16 quiet cycles, because invalid cycles carry zero q and every row is
  // then zero.
  logic [4:0]  quiet_cycles;          // cycles since sq_valid was last high, up to 16
  logic        history_enable;
  logic        history_clk;
  logic [63:0] history [16];          // row k holds q of the cycle k+1 before sq_q

  assign history_enable = reset | sq_valid | ~quiet_cycles[4];

  ind_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_cycles <= 5'd0;
    end else if (sq_valid) begin
      quiet_cycles <= 5'd0;
    end else if (!quiet_cycles[4]) begin
      quiet_cycles <= quiet_cycles + 5'd1;
    end
  end

  // The rows have no reset term. Reset holds the gate open and the squarer output at zero, so
  // the minimum reset flushes all 16 rows.
  always_ff @(posedge history_clk) begin
    history[0] <= sq_q;
    for (int k = 1; k < 16; k++) begin
      history[k] <= history[k-1];
    end
  end

  // STAGE 3: DIFFERENCES AND PREFIX SUMS
  logic [18:0] difference [4];        // q_j(n) - q_j(n-16), two's complement
  logic [18:0] prefix_sum [4];        // D_j, two's complement

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      difference[j] = 19'(sq_q[16*j +: 16]) - 19'(history[15][16*j +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    prefix_sum[0] <= difference[0];
    prefix_sum[1] <= difference[0] + difference[1];
    prefix_sum[2] <= difference[0] + difference[1] + difference[2];
    prefix_sum[3] <= difference[0] + difference[1] + difference[2] + difference[3];
  end

  // STAGE 4: SLIDING POWER AND THRESHOLD
  logic [21:0] running_power;         // R(n)
  logic [21:0] partial_power [4];     // P_j(n)
  logic [25:0] threshold;             // T >> 4, T = RATIO x (A_full(n-2) >> 16)
  logic        threshold_armed;       // A loaded at or before cycle n-2
  logic [37:0] average;               // A_full, u22.16
  logic        average_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      running_power <= 22'd0;
    end else begin
      running_power <= running_power + {{3{prefix_sum[3][18]}}, prefix_sum[3]};
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      partial_power[j] <= running_power + {{3{prefix_sum[j][18]}}, prefix_sum[j]};
    end
    threshold <= 26'((30'(cfg_ratio) * 30'(average[37:16])) >> 4);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      threshold_armed <= 1'b0;
    end else begin
      threshold_armed <= average_loaded;
    end
  end

  // STAGE 5: IIR AVERAGE
  // A + floor((X - A) / 2^s) with X = R << 16 and s <= 16 equals A + (X >> s) - (A >> s) - 1
  // when A has bits below 2^s, and A + (X >> s) - (A >> s) otherwise, because X has none. The
  // loop is then one three-input sum instead of a subtract, a shift and an add.
  logic [4:0]  valid_count;           // cycles with sq_valid high, up to 16 (stage 3)
  logic        average_warm;          // 16 valid cycles reached (stage 4)
  logic [4:0]  iir_shift;
  logic [37:0] target;
  logic [37:0] fraction_mask;
  logic        fraction_zero;
  logic [37:0] average_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_count <= 5'd0;
      average_warm <= 1'b0;
      average_loaded <= 1'b0;
    end else begin
      if (sq_valid && !valid_count[4]) begin
        valid_count <= valid_count + 5'd1;
      end
      average_warm <= valid_count[4];
      average_loaded <= average_warm;
    end
  end

  assign iir_shift = (cfg_iir_shift > 5'd16) ? 5'd16 : cfg_iir_shift;
  assign target = {running_power, 16'd0};
  assign fraction_mask = ~({38{1'b1}} << iir_shift);
  assign fraction_zero = ~|(average & fraction_mask);
  assign average_next = average + ~(average >> iir_shift) + (target >> iir_shift)
                      + {37'd0, fraction_zero};

  always_ff @(posedge clk) begin
    if (reset) begin
      average <= 38'd0;
    end else if (average_loaded) begin
      average <= average_next;
    end else if (average_warm) begin
      average <= target;
    end
  end

  // STAGE 5: RAW FLAGS
  // The threshold keeps only the whole part of T, because 16 P > T holds exactly when P > T >> 4.
  logic [3:0] raw_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_flag <= 4'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        raw_flag[j] <= threshold_armed & (26'(partial_power[j]) > threshold);
      end
    end
  end

  assign impulse_event = |raw_flag;
  assign impulse_armed = threshold_armed;

  // STAGE 6: FLAG ROOT
  // Layout clones this register by name, so it stays a bare copy of the raw flags. Reset reaches
  // it through them one cycle later.
  always_ff @(posedge clk) begin
    impulse_flag <= raw_flag;
  end

  // ASSERTIONS
  history_gate_on_in_reset : assert property (@(posedge clk) reset |-> history_enable);

`ifndef SYNTHESIS
  // The assertions below wait for the first reset edge of this clock, because the registers start in
  // any state at power-up. The bit exists in simulation only.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  no_flag_before_warm_up : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !threshold_armed |=> raw_flag == 4'd0);
`endif

endmodule
