// Sample delay line with guard and hold-off blanking.
module ind_blanker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [3:0]  impulse_flag,
  input  logic [5:0]  cfg_guard,
  input  logic [7:0]  cfg_holdoff,
  output logic [3:0]  final_blank,
  output logic        blk_valid,
  output logic [47:0] blk_data
);

  localparam int BLANK_STAGE = 19;
  localparam int FLAG_STAGE = 6;
  localparam int DECISION_STAGE = 18;
  localparam int MAX_GUARD = 32;
  localparam logic [8:0] NO_FLAG = 9'd256;

  // VALID PIPELINE
  // Stages 2 to 19 carry no reset term. They are flushed with zeros from the
  // input register during the minimum core reset.
  logic [BLANK_STAGE:2] valid_shift;
  logic [BLANK_STAGE:1] stage_valid;
  logic [47:0]          stage_data [1:BLANK_STAGE];

  always_ff @(posedge clk) begin
    valid_shift <= {valid_shift[BLANK_STAGE-1:2], in_valid};
  end

  assign stage_valid = {valid_shift, in_valid};
  assign stage_data[1] = in_data;

  // DATA STAGES
  // A stage is clocked while it or its source holds a valid cycle, so that an
  // invalid cycle still leaves zeros behind it.
  for (genvar k = 2; k <= BLANK_STAGE; k++) begin : g_stage
    logic        stage_clk;
    logic [47:0] data;

    ind_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1] | stage_valid[k] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[k-1];
    end

    assign stage_data[k] = data;
  end

  // FLAG HISTORY
  // flag_history[k] holds the raw flags of the cycle now at stage k.
  logic [3:0] flag_history [FLAG_STAGE+1:DECISION_STAGE];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = FLAG_STAGE + 1; k <= DECISION_STAGE; k++) begin
        flag_history[k] <= '0;
      end
    end else begin
      flag_history[FLAG_STAGE+1] <= impulse_flag;
      for (int k = FLAG_STAGE + 2; k <= DECISION_STAGE; k++) begin
        flag_history[k] <= flag_history[k-1];
      end
    end
  end

  // HOLD-OFF DISTANCE
  logic [8:0] last_distance;     // from the latest flag to lane 3 of the previous cycle, 256 for none
  logic [8:0] lane_distance [4];
  logic [8:0] next_distance;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_distance[j] = last_distance + 9'(j + 1);
      for (int i = 0; i <= j; i++) begin
        if (flag_history[DECISION_STAGE][i]) begin
          lane_distance[j] = 9'(j - i);
        end
      end
    end
  end

  assign next_distance = (lane_distance[3] > NO_FLAG) ? NO_FLAG : lane_distance[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_distance <= NO_FLAG;
    end else begin
      last_distance <= next_distance;
    end
  end

  // GUARD WINDOW
  // Flags of samples 4n to 4n+35 for the cycle n at the decision stage
  logic [4*9-1:0]     ahead_flags;
  logic [MAX_GUARD:1] guard_mask;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      ahead_flags[4*i +: 4] = flag_history[DECISION_STAGE-i];
    end
  end

  always_comb begin
    for (int k = 1; k <= MAX_GUARD; k++) begin
      guard_mask[k] = ({1'b0, cfg_guard} >= 7'(k));
    end
  end

  // BLANK BITS
  logic [3:0] blank;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      blank[j] = (lane_distance[j] <= {1'b0, cfg_holdoff}) | (|(ahead_flags[j+1 +: MAX_GUARD] & guard_mask));
    end
  end

  always_ff @(posedge clk) begin
    final_blank <= blank;
  end

  // OUTPUT REGISTER
  logic [47:0] keep_mask;
  logic        output_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      keep_mask[12*j +: 12] = {12{~final_blank[j]}};
    end
  end

  ind_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[BLANK_STAGE] | blk_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= stage_valid[BLANK_STAGE];
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      blk_data <= '0;
    end else begin
      blk_data <= stage_data[BLANK_STAGE] & keep_mask;
    end
  end

endmodule
