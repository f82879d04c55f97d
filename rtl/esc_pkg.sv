package esc_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int INTERVAL = 36 / LANES;

  // arithmetic pipelines, in cycles from the input register
  localparam int MUL_LATENCY = 5;
  localparam int ADD_LATENCY = 4;

  // stream and link widths
  localparam int BEAT_BITS = 256;
  localparam int RESULT_BITS = 192;
  localparam int ROWS = 8;
  localparam int CORNER_ROWS = 9;
  localparam int MAX_WIDTH = 64;
  localparam int MATERIALS = 64;
  localparam int MATERIAL_WORDS = 22;

  // stream words per group
  localparam int STRESS_PRIME_WORDS = 29;
  localparam int STRESS_STEP_WORDS = 77;
  localparam int VELOCITY_PRIME_WORDS = 56;
  localparam int VELOCITY_STEP_WORDS = 80;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int CLUSTER_CHAINS = 21;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] CLUSTER_ID = 32'h4553_4331;

endpackage
