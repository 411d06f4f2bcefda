// Shared types of the detector.
package ind_pkg;

  // Global settings, as held on the ring side and loaded by a commit
  typedef struct packed {
    logic        clear_status;  // commit bit 1
    logic [11:0] k;             // u8.4
    logic [4:0]  iir_shift;
    logic [7:0]  ratio;         // u4.4
    logic [7:0]  holdoff;       // samples
    logic [5:0]  guard;         // samples
  } ring_config_t;

  // Per-channel settings, packed 50 bits a channel
  typedef struct packed {
    logic [23:0] phase_inc;
    logic [12:0] delay;         // pairs
    logic [11:0] span;          // pairs
    logic        enable;
  } channel_config_t;

endpackage
