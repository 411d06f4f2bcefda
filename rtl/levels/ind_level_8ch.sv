// Channel count of the eight-channel levels, jawfish_ind and jawfish_ind_1g2. Each level's file list names
// one level package, so that the top and its bench take the count without a parameter override
// (specification, Six-channel derivative).
package ind_level_pkg;
  localparam int NUM_CHANNELS = 8;
endpackage
