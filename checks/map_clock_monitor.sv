// Map SRAM clock gate and word-buffer load monitor for one channel.
`timescale 1ns/1ps

module map_clock_monitor (
  input logic clk,
  input logic reset,
  input logic scan_en,
  input logic enable,
  input logic gated_clk,
  input logic chip_enable,
  input logic write_enable,
  input logic read_capture,
  input int   channel
);

  localparam int MAX_REPORTED = 10;

  bit      started = 1'b0;        // the core reset has cleared the gate's enable
  int      edge_count = 0;
  realtime edge_time = 0.0;
  logic    edge_reset = 1'bx;
  logic    previous_reset = 1'bx;
  logic    edge_scan_en;
  logic    edge_enable;
  logic    edge_capture;
  int      rises = 0;
  realtime rise_time = 0.0;
  bit      rise_read = 1'b0;
  bit      went_unknown = 1'b0;
  bit      read_before = 1'b0;    // the gated edge at the previous core edge was a read
  int      gated_edges = 0;
  int      reset_cycles = 0;
  int      loads = 0;
  int      errors = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $error("MAP CLOCK channel %0d edge %0d: %s", channel, edge_count, message);
  endfunction

  // CORE EDGE
  // Sampled before the registers change, as the SRAM and the word buffer see them.
  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
    previous_reset = edge_reset;
    edge_reset = reset;
    edge_scan_en = scan_en;
    edge_enable = enable;
    edge_capture = read_capture;
    // At power-up ce stays unknown until the first edge in reset clears it, so the gated clock may be unknown
    // at that edge. The checks start at the edge after it (E'+3 of the specification's reset timing).
    if (previous_reset === 1'b1)
      started = 1'b1;
  end

  // GATED CLOCK
  always @(gated_clk) begin
    if (gated_clk === 1'b1) begin
      rises++;
      rise_time = $realtime;
      rise_read = chip_enable === 1'b1 && write_enable === 1'b0;
    end else if (gated_clk !== 1'b0) begin
      went_unknown = 1'b1;
    end
  end

  // CHECKS
  // Made mid-cycle, after the core edge and any gated edge with it have settled.
  always @(negedge clk) begin
    bit gated_edge;

    gated_edge = rises == 1 && rise_time == edge_time;
    if (started) begin
      if (went_unknown) begin
        report($sformatf("gated clock unknown, core reset %b ce %b", edge_reset, edge_enable));
      end else if ($isunknown(edge_scan_en)) begin
        report("scan_en unknown");
      end else begin
        if (rises > 0 && !gated_edge)
          report($sformatf("%0d gated edges, the last at %0t, away from the core edge at %0t",
                           rises, rise_time, edge_time));

        // RESET
        if (edge_reset === 1'b1 && previous_reset === 1'b1) begin
          reset_cycles++;
          if (rises > 0)
            report("gated edge while the core reset is asserted");
        end

        // ENABLE
        if (!edge_scan_en) begin
          if (gated_edge) begin
            gated_edges++;
            if (edge_enable !== 1'b1)
              report($sformatf("gated edge with ce %b", edge_enable));
          end else if (edge_enable === 1'b1) begin
            report("ce 1 without a gated edge");
          end
        end
      end

      // WORD BUFFER
      if (edge_capture === 1'b1) begin
        loads++;
        if (!read_before)
          report("word buffer loads without a gated read at the edge before");
      end else if (edge_reset === 1'b0 && edge_capture !== 1'b0) begin
        report($sformatf("read_capture %b outside reset", edge_capture));
      end
    end

    read_before = gated_edge && rise_read;
    rises = 0;
    went_unknown = 1'b0;
  end

  final
    $display("MAP CLOCK channel %0d gated edges %0d reset %0d loads %0d errors %0d",
             channel, gated_edges, reset_cycles, loads, errors);

endmodule

bind ind_map_ram map_clock_monitor u_map_clock_monitor (
  .clk          (clk),
  .reset        (u_aligner.reset),
  .scan_en      (scan_en),
  .enable       (ce),
  .gated_clk    (u_sram.clk),
  .chip_enable  (u_sram.ce_in),
  .write_enable (u_sram.we_in),
  .read_capture (u_aligner.read_capture),
  .channel      (u_aligner.CHANNEL)
);
