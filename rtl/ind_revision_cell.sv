// Metal-programmable revision bit.
//
// A tie-high and a tie-low cell stand side by side, and VALUE chooses which of the two drives the bit. Both
// cells stay through synthesis and layout, so that a change of the wires alone, with no cell added, moved or
// removed, moves the bit to the other cell. The flow keeps both cells and places them as a pair.
module ind_revision_cell #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic tie_high;
  logic tie_low;

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (tie_high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (tie_low)
  );

  assign value = VALUE ? tie_high : tie_low;

endmodule
