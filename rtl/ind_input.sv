// Input register for the ADC sample bus.
module ind_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        adc_valid,
  input  logic [47:0] adc_data,
  output logic        in_valid,
  output logic [47:0] in_data
);
endmodule
