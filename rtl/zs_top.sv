module zs_top
  import zs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out,

  // Quad ports
  input  logic                    qin0_valid,
  output logic                    qin0_ready,
  input  logic [QUAD_DEPTH_W-1:0] qin0_depth,
  input  logic [NUM_SAMPLES-1:0]  qin0_cover,
  input  logic [POS_W-1:0]        qin0_pos,
  input  logic [DRAW_W-1:0]       qin0_draw,
  input  logic                    qin0_mark,
  input  logic                    qin1_valid,
  output logic                    qin1_ready,
  input  logic [QUAD_DEPTH_W-1:0] qin1_depth,
  input  logic [NUM_SAMPLES-1:0]  qin1_cover,
  input  logic [POS_W-1:0]        qin1_pos,
  input  logic [DRAW_W-1:0]       qin1_draw,
  input  logic                    qin1_mark,
  input  logic                    qin2_valid,
  output logic                    qin2_ready,
  input  logic [QUAD_DEPTH_W-1:0] qin2_depth,
  input  logic [NUM_SAMPLES-1:0]  qin2_cover,
  input  logic [POS_W-1:0]        qin2_pos,
  input  logic [DRAW_W-1:0]       qin2_draw,
  input  logic                    qin2_mark,
  input  logic                    qin3_valid,
  output logic                    qin3_ready,
  input  logic [QUAD_DEPTH_W-1:0] qin3_depth,
  input  logic [NUM_SAMPLES-1:0]  qin3_cover,
  input  logic [POS_W-1:0]        qin3_pos,
  input  logic [DRAW_W-1:0]       qin3_draw,
  input  logic                    qin3_mark,

  // Tile load stream
  input  logic                    load_valid,
  output logic                    load_ready,
  input  logic [BEAT_W-1:0]       load_data,

  // Pass masks
  output logic                    pass0_valid,
  output logic [NUM_SAMPLES-1:0]  pass0_mask,
  output logic [TAG_W-1:0]        pass0_tag,
  output logic                    pass1_valid,
  output logic [NUM_SAMPLES-1:0]  pass1_mask,
  output logic [TAG_W-1:0]        pass1_tag,
  output logic                    pass2_valid,
  output logic [NUM_SAMPLES-1:0]  pass2_mask,
  output logic [TAG_W-1:0]        pass2_tag,
  output logic                    pass3_valid,
  output logic [NUM_SAMPLES-1:0]  pass3_mask,
  output logic [TAG_W-1:0]        pass3_tag,

  // Tile flush stream
  output logic                    flush_valid,
  input  logic                    flush_ready,
  output logic [BEAT_W-1:0]       flush_data,

  // Register port
  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [REG_DATA_W-1:0]   reg_wdata,
  output logic                    reg_ack,
  output logic [REG_DATA_W-1:0]   reg_rdata
);

endmodule
