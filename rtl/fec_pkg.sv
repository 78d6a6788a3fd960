// Shared sizes and state codes of the decoder slice.
package fec_pkg;

  // TIMING
  localparam int POST_BOUND = 16;           // cycles from a band's last read to its last post

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_EMPTY = 3'd0,
    SLOT_FILLING = 3'd1,
    SLOT_FULL = 3'd2,
    SLOT_DECODING = 3'd3,
    SLOT_DONE = 3'd4,
    SLOT_DRAINING = 3'd5
  } slot_state_t;

endpackage
