// Shared sizes, encodings and slice latencies
package zs_pkg;

  // Tile and slice geometry
  localparam int NUM_PORTS = 4;
  localparam int NUM_SLICES = 8;
  localparam int NUM_SAMPLES = 16;
  localparam int LANES = 16;
  localparam int POS_W = 9;
  localparam int INDEX_W = 6;
  localparam int DRAW_W = 4;
  localparam int DEPTH_W = 24;
  localparam int STENCIL_W = 8;
  localparam int SAMPLE_W = 32;
  localparam int QUAD_DEPTH_W = NUM_SAMPLES * DEPTH_W;
  localparam int BEAT_W = NUM_SAMPLES * SAMPLE_W;
  localparam int QUARTER_W = BEAT_W / 4;
  localparam int TAG_W = POS_W + DRAW_W;
  localparam int SLICE_TAG_W = TAG_W + 2;
  localparam int NUM_MACROS = 18;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 6;

  // Register port
  localparam int REG_ADDR_W = 6;
  localparam int REG_DATA_W = 32;
  localparam logic [REG_ADDR_W-1:0] REG_STATUS = 6'h20;
  localparam logic [REG_ADDR_W-1:0] REG_FLUSH_WRITTEN = 6'h21;

  // Reset clear value, stencil 0 and depth at its far plane
  localparam logic [SAMPLE_W-1:0] RESET_CLEAR_VALUE = 32'h00FF_FFFF;

  // Compare functions (depth and stencil)
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // Stencil operations
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_ZERO = 3'd1;
  localparam logic [2:0] OP_REPLACE = 3'd2;
  localparam logic [2:0] OP_INCR_SAT = 3'd3;
  localparam logic [2:0] OP_DECR_SAT = 3'd4;
  localparam logic [2:0] OP_INVERT = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // Draw-state entry as carried with a quad
  localparam int STATE_W = 42;
  localparam int ST_DEPTH_FUNC = 0;
  localparam int ST_DEPTH_TEST_EN = 3;
  localparam int ST_DEPTH_WRITE_EN = 4;
  localparam int ST_STENCIL_TEST_EN = 5;
  localparam int ST_STENCIL_FUNC = 6;
  localparam int ST_STENCIL_REF = 9;
  localparam int ST_STENCIL_READ_MASK = 17;
  localparam int ST_STENCIL_WRITE_MASK = 25;
  localparam int ST_SFAIL_OP = 33;
  localparam int ST_ZFAIL_OP = 36;
  localparam int ST_ZPASS_OP = 39;

  // Slice timing, in clk cycles from the cycle in which an input is presented
  // at the slice's ports to the cycle in which its result is at the outputs
  localparam int SLICE_PASS_LATENCY = 6;
  localparam int SLICE_FLUSH_LATENCY = 5;

  // Tile commands to a slice
  localparam logic TILE_OP_CLEAR = 1'b0;
  localparam logic TILE_OP_VALUE = 1'b1;

endpackage
