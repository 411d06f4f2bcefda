// Monitors of the core registers that the first reset edge must clear, and of the first kurtosis window after it.
`timescale 1ns/1ps

// INPUT REGISTER
// An invalid cycle carries zero samples, in reset as well.
module input_clear_monitor (
  input logic        clk,
  input logic        reset,
  input logic        in_valid,
  input logic [47:0] in_data
);

  localparam int MAX_REPORTED = 4;

  logic edge_reset = 1'bx;
  bit   started = 1'b0;
  int   reset_edges = 0;
  int   cycles = 0;
  int   errors = 0;

  always @(posedge clk) begin
    edge_reset = reset;
    if (reset === 1'b1) begin
      started = 1'b1;
      reset_edges++;
    end
  end

  always @(negedge clk) begin
    if (started && in_valid !== 1'b1) begin
      cycles++;
      if (in_valid !== 1'b0 || in_data !== 48'd0) begin
        errors++;
        if (errors <= MAX_REPORTED)
          $error("RESET CLEAR input: in_valid %b in_data %h, reset at the last edge %b", in_valid, in_data,
                 edge_reset);
      end
    end
  end

  final
    $display("RESET CLEAR %m unit input reset edges %0d loaded 0 cycles %0d errors %0d", reset_edges, cycles,
             errors);

endmodule

// IMPULSE LINE
// Every stage is zero after each reset edge. loaded counts the reset edges that met a known mark in the line,
// which leaves out the unknown line of the power-up reset.
module code_clear_monitor (
  input logic clk,
  input logic reset
);

  localparam int MAX_REPORTED = 4;

  bit  edge_reset = 1'b0;
  bit  held_marks = 1'b0;
  int  reset_edges = 0;
  int  loaded = 0;
  int  errors = 0;

  function automatic string marked_stages();
    string text = "";
    for (int k = 20; k <= 79; k++)
      if (ind_code.impulse_line[k] !== 2'b00)
        text = {text, $sformatf(" %0d:%b", k, ind_code.impulse_line[k])};
    return text;
  endfunction

  function automatic bit known_marks();
    for (int k = 20; k <= 79; k++)
      if (!$isunknown(ind_code.impulse_line[k]) && ind_code.impulse_line[k] != 2'b00)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    edge_reset = reset === 1'b1;
    if (edge_reset) begin
      reset_edges++;
      if (held_marks)
        loaded++;
    end
  end

  always @(negedge clk) begin
    string stages;

    stages = marked_stages();
    if (edge_reset && stages != "") begin
      errors++;
      if (errors <= MAX_REPORTED)
        $error("RESET CLEAR code: impulse line not clear after a reset edge, stages%s", stages);
    end
    held_marks = known_marks();
  end

  final
    $display("RESET CLEAR %m unit code reset edges %0d loaded %0d cycles %0d errors %0d", reset_edges, loaded,
             reset_edges, errors);

endmodule

// FLAG HISTORY
module blanker_clear_monitor (
  input logic clk,
  input logic reset
);

  localparam int MAX_REPORTED = 4;

  bit  edge_reset = 1'b0;
  bit  held_flags = 1'b0;
  int  reset_edges = 0;
  int  loaded = 0;
  int  errors = 0;

  function automatic string flagged_stages();
    string text = "";
    for (int k = 7; k <= 18; k++)
      if (ind_blanker.flag_history[k] !== 4'b0000)
        text = {text, $sformatf(" %0d:%b", k, ind_blanker.flag_history[k])};
    return text;
  endfunction

  function automatic bit known_flags();
    for (int k = 7; k <= 18; k++)
      if (!$isunknown(ind_blanker.flag_history[k]) && ind_blanker.flag_history[k] != 4'b0000)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    edge_reset = reset === 1'b1;
    if (edge_reset) begin
      reset_edges++;
      if (held_flags)
        loaded++;
    end
  end

  always @(negedge clk) begin
    string stages;

    stages = flagged_stages();
    if (edge_reset && stages != "") begin
      errors++;
      if (errors <= MAX_REPORTED)
        $error("RESET CLEAR blanker: flag history not clear after a reset edge, stages%s", stages);
    end
    held_flags = known_flags();
  end

  final
    $display("RESET CLEAR %m unit blanker reset edges %0d loaded %0d cycles %0d errors %0d", reset_edges, loaded,
             reset_edges, errors);

endmodule

// KURTOSIS WINDOWS
// The window count restarts with the reset, and the first window closes in cycle 63. Its flag is valid in
// cycle 73, and every later one 64 cycles after the previous. since is the cycle n of the specification.
module window_clear_monitor (
  input logic clk,
  input logic reset,
  input logic burst_flag_valid
);

  localparam int MAX_REPORTED = 4;
  localparam int FIRST_FLAG = 73;
  localparam int WINDOW = 64;

  bit  started = 1'b0;
  int  since = 0;
  int  reset_edges = 0;
  int  flags = 0;
  int  cycles = 0;
  int  errors = 0;

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      started = 1'b1;
      reset_edges++;
      since = 0;
    end else if (started) begin
      since++;
    end
  end

  always @(negedge clk) begin
    bit expected;

    if (started) begin
      cycles++;
      expected = since >= FIRST_FLAG && (since - FIRST_FLAG) % WINDOW == 0;
      if (burst_flag_valid === 1'b1)
        flags++;
      if (burst_flag_valid !== expected) begin
        errors++;
        if (errors <= MAX_REPORTED)
          $error("RESET CLEAR kurtosis: burst_flag_valid %b in cycle %0d after the reset, expected %b",
                 burst_flag_valid, since, expected);
      end
    end
  end

  final
    $display("RESET CLEAR %m unit kurtosis reset edges %0d loaded %0d cycles %0d errors %0d", reset_edges, flags,
             cycles, errors);

endmodule

bind ind_input input_clear_monitor u_input_clear_monitor (
  .clk      (clk),
  .reset    (reset),
  .in_valid (in_valid),
  .in_data  (in_data)
);

bind ind_code code_clear_monitor u_code_clear_monitor (
  .clk   (clk),
  .reset (reset)
);

bind ind_blanker blanker_clear_monitor u_blanker_clear_monitor (
  .clk   (clk),
  .reset (reset)
);

bind ind_kurtosis window_clear_monitor u_window_clear_monitor (
  .clk              (clk),
  .reset            (reset),
  .burst_flag_valid (burst_flag_valid)
);
