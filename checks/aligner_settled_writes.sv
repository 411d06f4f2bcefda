// Channel aligner whose map write data is shown only for writes from cycle 32 after a reset.
module aligner_settled_writes (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  code_pair,
  input  logic        cfg_enable,
  input  logic [11:0] cfg_span,
  input  logic [12:0] cfg_delay,
  input  logic [23:0] cfg_phase_inc,
  input  logic        ch_strobe,
  output logic [1:0]  ch_erasure,
  output logic        ch_erasure_valid,
  output logic        miss_event,
  output logic        unwritten_event,
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] write_data,
  input  logic [63:0] ram_rdata
);

  logic [63:0] ram_wdata;

  ind_aligner u_aligner (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .code_pair        (code_pair),
    .cfg_enable       (cfg_enable),
    .cfg_span         (cfg_span),
    .cfg_delay        (cfg_delay),
    .cfg_phase_inc    (cfg_phase_inc),
    .ch_strobe        (ch_strobe),
    .ch_erasure       (ch_erasure),
    .ch_erasure_valid (ch_erasure_valid),
    .miss_event       (miss_event),
    .unwritten_event  (unwritten_event),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata)
  );

  // SETTLED WRITES
  // The SRAM takes the data of write cycles only. The writes of cycles 0 to 31 after a reset are set up
  // before history_fresh is set in cycle 88, so they are never counted and their words always read as
  // unwritten. Their data is therefore hidden.
  logic [5:0] cycles_after_reset;  // saturates at 32

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_after_reset <= '0;
    end else if (!cycles_after_reset[5]) begin
      cycles_after_reset <= cycles_after_reset + 6'd1;
    end
  end

  assign write_data = (ram_we & cycles_after_reset[5]) ? ram_wdata : '0;

endmodule
