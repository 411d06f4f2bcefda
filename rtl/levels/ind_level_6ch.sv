// Channel count of the six-channel derivative, jawfish_ind_6ch. Each level's file list names one level
// package, so that the top and its bench take the count without a parameter override (specification,
// Six-channel derivative).
package ind_level_pkg;
  localparam int NUM_CHANNELS = 6;
endpackage
