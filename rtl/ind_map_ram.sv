// Map memory wrapper around one 256x64 single-port SRAM.
module ind_map_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Enables are held off during shift, so that shifting never writes the map.
  logic ce_gated;
  logic we_gated;

  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  // SRAM CLOCK
  // The SRAM is clocked only in its access cycles, and in every cycle of shift.
  logic ram_clk;

  ind_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x64 u_sram (
    .clk     (ram_clk),
    .ce_in   (ce_gated),
    .we_in   (we_gated),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
