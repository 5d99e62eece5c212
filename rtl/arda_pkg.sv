// Sizes and constants shared by the port and top units.
package arda_pkg;

  // LANES AND WORDS
  localparam int LANES       = 20;
  localparam int GROUP_BITS  = 5;
  localparam int WORD_BITS   = 100;
  localparam int PARITY_BITS = 10;
  localparam int BANK_BITS   = 110;
  localparam int SLOTS       = 20;

  // DELAY RING
  localparam int RING_WORDS  = 51;
  localparam int MAX_DELAY   = 4800;
  localparam int DELAY_BITS  = 13;

  // FRAMING
  localparam int FRAME_BITS  = 130560;
  localparam int FRAME_POS_BITS = 17;
  localparam logic [39:0] FAS_PATTERN = 40'hF6F6F62828;

  // EVENT TABLE
  // Set from the first synthesis: the entry count nearest the planned partition size.
  localparam int PORT_EVENT_ENTRIES = 8;

  // CONTROL
  localparam int K_CYCLES    = 16;
  localparam int PORTS       = 8;

endpackage
