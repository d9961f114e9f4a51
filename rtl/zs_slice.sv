module zs_slice
  import zs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // Quads, one a cycle
  input  logic                   quad_valid,
  input  logic                   quad_bank,
  input  logic [INDEX_W-1:0]     quad_index,
  input  logic [NUM_SAMPLES-1:0] quad_cover,
  input  logic [QUAD_DEPTH_W-1:0] quad_depth,
  input  logic [STATE_W-1:0]     quad_state,
  input  logic [SLICE_TAG_W-1:0] quad_tag,

  // Pass masks, SLICE_PASS_LATENCY cycles after the quad
  output logic                   pass_valid,
  output logic [NUM_SAMPLES-1:0] pass_mask,
  output logic [SLICE_TAG_W-1:0] pass_tag,

  // Tile load, one quarter position a transfer
  input  logic                   load_valid,
  input  logic                   load_bank,
  input  logic [INDEX_W-1:0]     load_index,
  input  logic [1:0]             load_quarter,
  input  logic [QUARTER_W-1:0]   load_data,

  // Tile flush requests and data, SLICE_FLUSH_LATENCY cycles apart
  input  logic                   flush_req_valid,
  input  logic                   flush_req_bank,
  input  logic [INDEX_W-1:0]     flush_req_index,
  input  logic [1:0]             flush_req_quarter,
  output logic                   flush_valid,
  output logic [QUARTER_W-1:0]   flush_data,
  output logic [3:0]             flush_written,

  // Tile commands: clear one position's flags, or set a bank's clear value
  input  logic                   tile_valid,
  input  logic                   tile_op,
  input  logic                   tile_bank,
  input  logic [INDEX_W-1:0]     tile_index,
  input  logic [SAMPLE_W-1:0]    tile_value
);

endmodule
