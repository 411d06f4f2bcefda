// Windowed kurtosis detector for burst noise.
module ind_kurtosis (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [63:0] sq_q,
  input  logic [11:0] cfg_k,
  output logic        burst_flag,
  output logic        burst_flag_valid,
  output logic        burst_event
);

  // WINDOW POSITION
  // The counter follows the cycle at stage 4 and starts at 60, so that it reads 0 when cycle 0
  // reaches stage 4. Its first wrap closes no window, because stage 5 then holds cycle -1.
  logic [5:0] stage4_position;
  logic       stage5_in_window;
  logic       window_boundary;
  logic       window_close;

  assign window_boundary = (stage4_position == 6'd0);
  assign window_close = window_boundary & stage5_in_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_position <= 6'd60;
      stage5_in_window <= 1'b0;
    end else begin
      stage4_position <= stage4_position + 6'd1;
      stage5_in_window <= stage5_in_window | window_boundary;
    end
  end

  // STAGE 3: Q SQUARED
  // The q sum is short, so it is taken here and copied to stage 4 in place of the four lanes.
  logic [30:0] stage3_q_square [4];
  logic [17:0] stage3_sum_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      stage3_q_square[j] <= 31'(sq_q[16*j +: 16]) * 31'(sq_q[16*j +: 16]);
    end
    stage3_sum_q <= 18'(sq_q[15:0]) + 18'(sq_q[31:16]) + 18'(sq_q[47:32]) + 18'(sq_q[63:48]);
  end

  // STAGE 4: PER-CYCLE SUMS
  logic [17:0] stage4_sum_q;
  logic [32:0] stage4_sum_q_square;

  always_ff @(posedge clk) begin
    stage4_sum_q <= stage3_sum_q;
    stage4_sum_q_square <= 33'(stage3_q_square[0]) + 33'(stage3_q_square[1])
                         + 33'(stage3_q_square[2]) + 33'(stage3_q_square[3]);
  end

  // STAGE 5: ACCUMULATORS
  // The accumulators hold the window's sums up to the cycle before the per-cycle sums beside them.
  // Stage 6 then takes the window total from the loop adder, which gives it the delay of the loop
  // instead of a bare copy.
  logic [17:0] stage5_sum_q;
  logic [32:0] stage5_sum_q_square;
  logic [23:0] stage5_s2;
  logic [38:0] stage5_s4;
  logic [23:0] total_s2;
  logic [38:0] total_s4;

  assign total_s2 = stage5_s2 + 24'(stage5_sum_q);
  assign total_s4 = stage5_s4 + 39'(stage5_sum_q_square);

  always_ff @(posedge clk) begin
    stage5_sum_q <= stage4_sum_q;
    stage5_sum_q_square <= stage4_sum_q_square;
    if (reset || window_boundary) begin
      stage5_s2 <= 24'd0;
      stage5_s4 <= 39'd0;
    end else begin
      stage5_s2 <= total_s2;
      stage5_s4 <= total_s4;
    end
  end

  // END-OF-WINDOW GATES
  // Each of stages 6 to 10 loads once a window, on its own step of the window-close valid pipeline.
  logic stage6_valid;
  logic stage7_valid;
  logic stage8_valid;
  logic stage9_valid;
  logic stage10_valid;
  logic stage6_enable;
  logic stage7_enable;
  logic stage8_enable;
  logic stage9_enable;
  logic stage10_enable;
  logic stage6_clk;
  logic stage7_clk;
  logic stage8_clk;
  logic stage9_clk;
  logic stage10_clk;

  assign stage6_enable = window_close | reset;
  assign stage7_enable = stage6_valid | reset;
  assign stage8_enable = stage7_valid | reset;
  assign stage9_enable = stage8_valid | reset;
  assign stage10_enable = stage9_valid | reset;

  ind_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage6_enable),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  ind_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage7_enable),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  ind_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage8_enable),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  ind_clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (stage9_enable),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  ind_clock_gate u_stage10_gate (
    .clk         (clk),
    .enable      (stage10_enable),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
      stage10_valid <= 1'b0;
    end else begin
      stage6_valid <= window_close;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
      stage10_valid <= stage9_valid;
    end
  end

  // STAGE 6: WINDOW TOTALS
  logic [23:0] stage6_s2;
  logic [38:0] stage6_s4;

  always_ff @(posedge stage6_clk) begin
    stage6_s2 <= total_s2;
    stage6_s4 <= total_s4;
  end

  // STAGES 7 AND 8: S2 SQUARED
  // S2 = 2^12 high + low, so S2^2 = 2^24 high^2 + 2^13 high x low + low^2, and the outer two
  // terms do not overlap.
  logic [11:0] s2_high;
  logic [11:0] s2_low;
  logic [23:0] stage7_high_square;
  logic [23:0] stage7_cross;
  logic [23:0] stage7_low_square;
  logic [47:0] stage8_s2_square;

  assign s2_high = stage6_s2[23:12];
  assign s2_low = stage6_s2[11:0];

  always_ff @(posedge stage7_clk) begin
    stage7_high_square <= 24'(s2_high) * 24'(s2_high);
    stage7_cross <= 24'(s2_high) * 24'(s2_low);
    stage7_low_square <= 24'(s2_low) * 24'(s2_low);
  end

  always_ff @(posedge stage8_clk) begin
    stage8_s2_square <= {stage7_high_square, stage7_low_square} + {11'd0, stage7_cross, 13'd0};
  end

  // STAGES 9 AND 10: K x S2^2 AND THE COMPARE
  // With K = 2^6 k_high + k_low and S2^2 cut into 12-bit digits d_i, stage 9 holds the eight
  // products k_low d_i and k_high d_i, and stage 10 adds them inside the compare. This splits the
  // multiply evenly between the two stages. Products two digits apart do not overlap, so they pack
  // into four words.
  logic [5:0]  k_low;
  logic [5:0]  k_high;
  logic [11:0] digit [4];
  logic [11:0] stage9_low_product0;   // k_low d0 >> 6
  logic [17:0] stage9_low_product1;
  logic [17:0] stage9_low_product2;
  logic [17:0] stage9_low_product3;
  logic [17:0] stage9_high_product0;
  logic [17:0] stage9_high_product1;
  logic [17:0] stage9_high_product2;
  logic [17:0] stage9_high_product3;
  logic [59:0] k_s2_square_part [4];
  logic [59:0] s4_scaled;
  logic        stage10_flag;

  assign k_low = cfg_k[5:0];
  assign k_high = cfg_k[11:6];

  for (genvar i = 0; i < 4; i++) begin : g_digit
    assign digit[i] = stage8_s2_square[12*i +: 12];
  end

  // The six low bits of k_low d0 are dropped, because S4 << 12 has no bits below 2^12 and no
  // other product reaches below 2^6, so they cannot change the compare.
  always_ff @(posedge stage9_clk) begin
    stage9_low_product0 <= 12'((18'(k_low) * 18'(digit[0])) >> 6);
    stage9_low_product1 <= 18'(k_low) * 18'(digit[1]);
    stage9_low_product2 <= 18'(k_low) * 18'(digit[2]);
    stage9_low_product3 <= 18'(k_low) * 18'(digit[3]);
    stage9_high_product0 <= 18'(k_high) * 18'(digit[0]);
    stage9_high_product1 <= 18'(k_high) * 18'(digit[1]);
    stage9_high_product2 <= 18'(k_high) * 18'(digit[2]);
    stage9_high_product3 <= 18'(k_high) * 18'(digit[3]);
  end

  assign k_s2_square_part[0] = {18'd0, stage9_low_product2, 6'd0, stage9_low_product0, 6'd0};
  assign k_s2_square_part[1] = {6'd0, stage9_low_product3, 6'd0, stage9_low_product1, 12'd0};
  assign k_s2_square_part[2] = {12'd0, stage9_high_product2, 6'd0, stage9_high_product0, 6'd0};
  assign k_s2_square_part[3] = {stage9_high_product3, 6'd0, stage9_high_product1, 18'd0};

  // S4 is read at stage 6, which holds it until the next window closes.
  assign s4_scaled = {9'd0, stage6_s4, 12'd0};

  always_ff @(posedge stage10_clk) begin
    if (reset) begin
      stage10_flag <= 1'b0;
    end else begin
      stage10_flag <= s4_scaled > k_s2_square_part[0] + k_s2_square_part[1]
                                + k_s2_square_part[2] + k_s2_square_part[3];
    end
  end

  // OUTPUTS
  assign burst_flag = stage10_flag;
  assign burst_flag_valid = stage10_valid;
  assign burst_event = stage10_flag & stage10_valid;

  // ASSERTIONS
  end_of_window_gates_on_in_reset : assert property (@(posedge clk)
    reset |-> stage6_enable & stage7_enable & stage8_enable & stage9_enable & stage10_enable);

`ifndef SYNTHESIS
  // The assertions below wait for the first reset edge of this clock, because the registers start in
  // any state at power-up. The bit exists in simulation only.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  single_cycle_flag_valid : assert property (@(posedge clk) disable iff (reset || !checks_on)
    stage10_valid |=> !stage10_valid);
`endif

endmodule
