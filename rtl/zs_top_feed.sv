// Feed registers beside one slice, for quads, loads, flush requests and tile commands
module zs_top_feed
  import zs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_mode,

  // Quads issued to this slice, one-hot over the ports
  input  logic [3:0][NUM_PORTS-1:0]                quad_select,
  input  logic [NUM_PORTS-1:0]                     quad_target,
  input  logic [NUM_PORTS-1:0]                     issue_bank,
  input  logic [NUM_PORTS-1:0][STATE_W-1:0]        issue_state,
  input  logic [NUM_PORTS-1:0][QUAD_DEPTH_W-1:0]   issue_depth,
  input  logic [NUM_PORTS-1:0][NUM_SAMPLES-1:0]    issue_cover,
  input  logic [NUM_PORTS-1:0][POS_W-1:0]          issue_pos,
  input  logic [NUM_PORTS-1:0][DRAW_W-1:0]         issue_draw,

  // Load quarter streams, one-hot over the quarters
  input  logic [3:0]                               load_select,
  input  logic [3:0]                               load_target,
  input  logic [3:0][INDEX_W-1:0]                  load_stream_index,
  input  logic [3:0][QUARTER_W-1:0]                load_stream_data,

  // Flush request streams, one-hot over the quarters
  input  logic [3:0]                               flush_select,
  input  logic [3:0][INDEX_W-1:0]                  flush_stream_index,
  input  logic                                     flush_clear,
  input  logic                                     setup_bank,

  // Broadcast tile command
  input  logic                                     command_valid,
  input  logic                                     command_op,
  input  logic                                     command_bank,
  input  logic [INDEX_W-1:0]                       command_index,
  input  logic [SAMPLE_W-1:0]                      command_value,

  // Slice inputs
  output logic                                     quad_valid,
  output logic                                     quad_bank,
  output logic [INDEX_W-1:0]                       quad_index,
  output logic [NUM_SAMPLES-1:0]                   quad_cover,
  output logic [QUAD_DEPTH_W-1:0]                  quad_depth,
  output logic [STATE_W-1:0]                       quad_state,
  output logic [SLICE_TAG_W-1:0]                   quad_tag,
  output logic                                     load_valid,
  output logic                                     load_bank,
  output logic [INDEX_W-1:0]                       load_index,
  output logic [1:0]                               load_quarter,
  output logic [QUARTER_W-1:0]                     load_data,
  output logic                                     flush_req_valid,
  output logic                                     flush_req_bank,
  output logic [INDEX_W-1:0]                       flush_req_index,
  output logic [1:0]                               flush_req_quarter,
  output logic                                     tile_valid,
  output logic                                     tile_op,
  output logic                                     tile_bank,
  output logic [INDEX_W-1:0]                       tile_index,
  output logic [SAMPLE_W-1:0]                      tile_value
);

  logic                      quad_any;
  logic                      quad_bank_next;
  logic [STATE_W-1:0]        quad_state_next;
  logic [QUAD_DEPTH_W-1:0]   quad_depth_next;
  logic [NUM_SAMPLES-1:0]    quad_cover_next;
  logic [POS_W-1:0]          quad_pos_next;
  logic [DRAW_W-1:0]         quad_draw_next;
  logic [1:0]                quad_port_next;
  logic                      quad_clk;
  logic                      load_any;
  logic [INDEX_W-1:0]        load_index_next;
  logic [QUARTER_W-1:0]      load_data_next;
  logic                      load_clk;
  logic                      flush_any;
  logic [INDEX_W-1:0]        flush_index_next;
  logic                      flush_clk;
  logic                      clear_now;
  logic                      tile_any;
  logic                      tile_clk;

  // Quad select
  assign quad_any = |quad_target;
  assign quad_port_next = {quad_select[3][2] | quad_select[3][3], quad_select[3][1] | quad_select[3][3]};

  always_comb begin
    quad_bank_next = 1'b0;
    quad_state_next = '0;
    quad_depth_next = '0;
    quad_cover_next = '0;
    quad_pos_next = '0;
    quad_draw_next = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int copy = 0; copy < 3; copy++) begin
        quad_depth_next[copy*128 +: 128] = quad_depth_next[copy*128 +: 128] | ({128{quad_select[copy][port]}} & issue_depth[port][copy*128 +: 128]);
      end
      quad_bank_next = quad_bank_next | (quad_select[3][port] & issue_bank[port]);
      quad_state_next = quad_state_next | ({STATE_W{quad_select[3][port]}} & issue_state[port]);
      quad_cover_next = quad_cover_next | ({NUM_SAMPLES{quad_select[3][port]}} & issue_cover[port]);
      quad_pos_next = quad_pos_next | ({POS_W{quad_select[3][port]}} & issue_pos[port]);
      quad_draw_next = quad_draw_next | ({DRAW_W{quad_select[3][port]}} & issue_draw[port]);
    end
  end

  zs_clock_gate u_quad_gate (
    .clk       (clk),
    .enable    (quad_any),
    .test_mode (test_mode),
    .gated_clk (quad_clk)
  );

  // Slice-local index {qy[3:1], qx[4:2]}
  always_ff @(posedge quad_clk) begin
    quad_bank <= quad_bank_next;
    quad_index <= {quad_pos_next[8:6], quad_pos_next[4:2]};
    quad_cover <= quad_cover_next;
    quad_depth <= quad_depth_next;
    quad_state <= quad_state_next;
    quad_tag <= {quad_port_next, quad_pos_next, quad_draw_next};
  end

  // Load select
  assign load_any = |load_target;

  always_comb begin
    load_index_next = '0;
    load_data_next = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      load_index_next = load_index_next | ({INDEX_W{load_select[quarter]}} & load_stream_index[quarter]);
      load_data_next = load_data_next | ({QUARTER_W{load_select[quarter]}} & load_stream_data[quarter]);
    end
  end

  zs_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_any),
    .test_mode (test_mode),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_bank <= setup_bank;
    load_index <= load_index_next;
    load_quarter <= {load_select[2] | load_select[3], load_select[1] | load_select[3]};
    load_data <= load_data_next;
  end

  // Flush request select
  assign flush_any = |flush_select;

  always_comb begin
    flush_index_next = '0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      flush_index_next = flush_index_next | ({INDEX_W{flush_select[quarter]}} & flush_stream_index[quarter]);
    end
  end

  zs_clock_gate u_flush_gate (
    .clk       (clk),
    .enable    (flush_any),
    .test_mode (test_mode),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_req_bank <= setup_bank;
    flush_req_index <= flush_index_next;
    flush_req_quarter <= {flush_select[2] | flush_select[3], flush_select[1] | flush_select[3]};
  end

  // Tile command
  // In a flush and clear pass the clear of a position rides with its last
  // flush quarter, so the slice has read every quarter before the flags go.
  assign clear_now = flush_select[3] & flush_clear;
  assign tile_any = command_valid | clear_now;

  zs_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_any),
    .test_mode (test_mode),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_op <= command_valid ? command_op : TILE_OP_CLEAR;
    tile_bank <= command_valid ? command_bank : setup_bank;
    tile_index <= command_valid ? command_index : flush_stream_index[3];
    tile_value <= command_value;
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
      load_valid <= 1'b0;
      flush_req_valid <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      quad_valid <= quad_any;
      load_valid <= load_any;
      flush_req_valid <= flush_any;
      tile_valid <= tile_any;
    end
  end

endmodule
