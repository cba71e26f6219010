package tsu_pkg;

  // sizing parameter: cycles per emission in plane setup (3 to 6)
  localparam int SETUP_CYCLES = 6;

  // slots, quadrants and queues
  localparam int N_SLOTS    = 32;
  localparam int N_QUADS    = 4;
  localparam int N_TRI      = 24;
  localparam int TRI_FIFO   = 4;
  localparam int LOOKAHEAD  = 12;
  localparam int WREQ_DEPTH = 16;
  localparam int PSB_DEPTH  = 64;

  // floating-point pipeline depths
  localparam int FP_MUL_LAT   = 2;
  localparam int FP_ADD_LAT   = 2;
  localparam int FP_RECIP_LAT = 1 + 2 * FP_MUL_LAT + FP_ADD_LAT;

  localparam logic [31:0] BLOCK_ID = 32'h5453_5501;

endpackage
