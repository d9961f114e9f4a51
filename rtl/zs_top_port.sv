// Quad port, a registered input stage with a two-entry skid buffer
module zs_top_port
  import zs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               port_enable,
  input  logic                               test_mode,

  // Port pins
  input  logic                               qin_valid,
  output logic                               qin_ready,
  input  logic [QUAD_DEPTH_W-1:0]            qin_depth,
  input  logic [NUM_SAMPLES-1:0]             qin_cover,
  input  logic [POS_W-1:0]                   qin_pos,
  input  logic [DRAW_W-1:0]                  qin_draw,
  input  logic                               qin_mark,

  // Tile gating from the sequencer
  input  logic                               init_done,
  input  logic [1:0]                         ready_tile,

  // Buffer state for the issue logic
  output logic [1:0]                         entry_valid,
  output logic [1:0]                         entry_mark,
  output logic [1:0][NUM_SLICES-1:0]         entry_slice,
  output logic [1:0][1:0]                    entry_tile,
  output logic                               head_slot,
  output logic                               push,
  output logic                               push_slot,
  output logic [1:0]                         push_tile,
  output logic [DRAW_W-1:0]                  head_draw,
  output logic [33:0]                        head_command,
  input  logic                               pop,

  // Quad issued in the previous cycle, read from its slot
  input  logic                               issued_slot,
  output logic [QUAD_DEPTH_W-1:0]            issued_depth,
  output logic [NUM_SAMPLES-1:0]             issued_cover,
  output logic [POS_W-1:0]                   issued_pos,
  output logic [DRAW_W-1:0]                  issued_draw
);

  logic [1:0][QUAD_DEPTH_W-1:0] slot_depth;
  logic [1:0][NUM_SAMPLES-1:0]  slot_cover;
  logic [1:0][POS_W-1:0]        slot_pos;
  logic [1:0][DRAW_W-1:0]       slot_draw;
  logic [1:0]                   slot_clk;
  logic [1:0]                   slot_load;
  logic [NUM_SLICES-1:0]        input_slice;
  logic [1:0]                   port_tile;
  logic [1:0]                   port_tile_next;
  logic [1:0]                   valid_next;
  logic [1:0]                   valid_after_pop;
  logic                         space_if_push;
  logic                         space_if_idle;
  logic                         tile_open_if_mark;
  logic                         tile_open;
  logic                         ready_next;
  logic                         ready_reg;

  // Ready falls with rst_n, and the buffer takes only what the port shows
  // as taken.
  assign qin_ready = ready_reg & port_enable;
  assign push = qin_valid & qin_ready;
  assign push_tile = port_tile;

  // Target slice {qy[0], qx[1:0]}
  always_comb begin
    input_slice = '0;
    input_slice[{qin_pos[5], qin_pos[1:0]}] = 1'b1;
  end

  // Entry storage
  // A free slot is written in every cycle in which ready is high, and only
  // its valid bit depends on qin_valid, so the gate enable comes from flops.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_load[slot] = ready_reg & (push_slot == slot[0]);

    zs_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[slot]),
      .test_mode (test_mode),
      .gated_clk (slot_clk[slot])
    );

    logic [QUAD_DEPTH_W-1:0] depth;
    logic [NUM_SAMPLES-1:0]  coverage;
    logic [POS_W-1:0]        pos;
    logic [DRAW_W-1:0]       draw;
    logic                    mark;
    logic [1:0]              tile;
    logic [NUM_SLICES-1:0]   slice;

    always_ff @(posedge slot_clk[slot]) begin
      depth <= qin_depth;
      coverage <= qin_cover;
      pos <= qin_pos;
      draw <= qin_draw;
      mark <= qin_mark;
      tile <= port_tile;
      slice <= input_slice;
    end

    assign slot_depth[slot] = depth;
    assign slot_cover[slot] = coverage;
    assign slot_pos[slot] = pos;
    assign slot_draw[slot] = draw;
    assign entry_mark[slot] = mark;
    assign entry_tile[slot] = tile;
    assign entry_slice[slot] = slice;
  end

  // Pointers and valid bits
  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[head_slot] = 1'b0;
    end
    if (push) begin
      valid_next[push_slot] = 1'b1;
    end
  end

  assign port_tile_next = port_tile + {1'b0, push & qin_mark};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      push_slot <= 1'b0;
      head_slot <= 1'b0;
      port_tile <= '0;
    end else begin
      entry_valid <= valid_next;
      push_slot <= push_slot ^ push;
      head_slot <= head_slot ^ pop;
      port_tile <= port_tile_next;
    end
  end

  // Ready needs a free slot next cycle and a set-up bank for the next tile.
  // Both outcomes of an acceptance are prepared, so qin_valid only selects.
  always_comb begin
    valid_after_pop = entry_valid;
    if (pop) begin
      valid_after_pop[head_slot] = 1'b0;
    end
  end

  assign space_if_idle = ~(valid_after_pop[0] & valid_after_pop[1]);
  assign space_if_push = ~valid_after_pop[0] & ~valid_after_pop[1];
  assign tile_open = (port_tile != ready_tile + 2'd1);
  assign tile_open_if_mark = (port_tile != ready_tile);
  assign ready_next = init_done & (push ? (space_if_push & (qin_mark ? tile_open_if_mark : tile_open)) : (space_if_idle & tile_open));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // Head fields
  assign head_draw = slot_draw[head_slot];
  assign head_command = {slot_cover[head_slot][1:0], slot_depth[head_slot][31:0]};

  // Issued quad
  assign issued_depth = slot_depth[issued_slot];
  assign issued_cover = slot_cover[issued_slot];
  assign issued_pos = slot_pos[issued_slot];
  assign issued_draw = slot_draw[issued_slot];

endmodule
