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

  // Enables are held off during shift so that scan patterns never write the map.
  logic ce_gated;
  logic we_gated;

  assign ce_gated = ce & ~scan_en;
  assign we_gated = we & ~scan_en;

  fakeram_256x64 u_sram (
    .clk     (clk),
    .ce_in   (ce_gated),
    .we_in   (we_gated),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
