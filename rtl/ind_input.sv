// Input register for the ADC sample bus.
module ind_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        adc_valid,
  input  logic [47:0] adc_data,
  output logic        in_valid,
  output logic [47:0] in_data
);

  // An invalid cycle enters as four zero samples.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_data <= 48'd0;
    end else begin
      in_valid <= adc_valid;
      in_data <= adc_valid ? adc_data : 48'd0;
    end
  end

endmodule
