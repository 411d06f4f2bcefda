// Four 12x12 squarers shared by both detectors.
module ind_square (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        sq_valid,
  output logic [63:0] sq_q
);

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= in_valid;
    end
  end

  // SQUARES
  // The gate stays open for one cycle after the last valid one, which loads the zeros of the
  // invalid cycle. The register then holds zero until the next valid cycle.
  logic        square_enable;
  logic        square_clk;
  logic [22:0] square [4];            // x^2, at most 2^22

  assign square_enable = reset | in_valid | sq_valid;

  ind_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      square[j] = 23'(signed'(in_data[12*j +: 12])) * 23'(signed'(in_data[12*j +: 12]));
    end
  end

  always_ff @(posedge square_clk) begin
    if (reset) begin
      sq_q <= 64'd0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        sq_q[16*j +: 16] <= 16'(square[j] >> 7);
      end
    end
  end

  // ASSERTIONS
  square_gate_on_in_reset : assert property (@(posedge clk) reset |-> square_enable);

`ifndef SYNTHESIS
  // The assertions below wait for the first reset edge of this clock, because the registers start in
  // any state at power-up. The bit exists in simulation only.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) checks_on <= 1'b1;
  end

  zero_q_when_invalid : assert property (@(posedge clk) disable iff (reset || !checks_on)
    !sq_valid |-> sq_q == 64'd0);
`endif

endmodule
