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


  // Resets
  logic                                              port_enable;
  logic                                              west_rst;
  logic                                              east_rst;
  logic                                              north_rst;
  logic [NUM_SLICES-1:0]                             slice_rst_n;

  // Quad ports and issue
  logic [NUM_PORTS-1:0]                              port_valid;
  logic [NUM_PORTS-1:0]                              port_ready;
  logic [NUM_PORTS-1:0][QUAD_DEPTH_W-1:0]            port_depth;
  logic [NUM_PORTS-1:0][NUM_SAMPLES-1:0]             port_cover;
  logic [NUM_PORTS-1:0][POS_W-1:0]                   port_pos;
  logic [NUM_PORTS-1:0][DRAW_W-1:0]                  port_draw;
  logic [NUM_PORTS-1:0]                              port_mark;
  logic [NUM_PORTS-1:0][1:0]                         entry_valid;
  logic [NUM_PORTS-1:0][1:0]                         entry_mark;
  logic [NUM_PORTS-1:0][1:0][NUM_SLICES-1:0]         entry_slice;
  logic [NUM_PORTS-1:0][1:0][1:0]                    entry_tile;
  logic [NUM_PORTS-1:0]                              head_slot;
  logic [NUM_PORTS-1:0]                              push;
  logic [NUM_PORTS-1:0]                              push_slot;
  logic [NUM_PORTS-1:0][1:0]                         push_tile;
  logic [NUM_PORTS-1:0][DRAW_W-1:0]                  head_draw;
  logic [33:0]                                       head_command;
  logic [NUM_PORTS-1:1][33:0]                        unused_head_command;
  logic [NUM_PORTS-1:0]                              pop;
  logic [3:0][NUM_PORTS-1:0][NUM_SLICES-1:0]         issue_slice;
  logic [NUM_PORTS-1:0][NUM_SLICES-1:0]              issue_target;
  logic [NUM_PORTS-1:0]                              issue_slot;
  logic [NUM_PORTS-1:0]                              issue_bank;
  logic [NUM_PORTS-1:0][STATE_W-1:0]                 issue_state;
  logic [NUM_PORTS-1:0][QUAD_DEPTH_W-1:0]            issue_depth;
  logic [NUM_PORTS-1:0][NUM_SAMPLES-1:0]             issue_cover;
  logic [NUM_PORTS-1:0][POS_W-1:0]                   issue_pos;
  logic [NUM_PORTS-1:0][DRAW_W-1:0]                  issue_draw;
  logic [NUM_PORTS-1:0]                              marker_done;
  logic [33:0]                                       marker_command;

  // Draw state and register crossing
  logic [(1<<DRAW_W)-1:0][STATE_W-1:0]               draw_state;
  logic                                              table_write;
  logic [DRAW_W-1:0]                                 table_entry;
  logic [STATE_W-1:0]                                table_state;
  logic                                              request;
  logic                                              held_write;
  logic [REG_ADDR_W-1:0]                             held_addr;
  logic [13:0]                                       held_depth_word;
  logic                                              held_use_staged;
  logic [27:0]                                       held_staged;
  logic                                              acknowledge;
  logic [REG_DATA_W-1:0]                             read_data;
  logic                                              clk_up;

  // Tile sequencing, load and flush
  logic                                              init_done;
  logic [1:0]                                        ready_tile;
  logic                                              load_enable;
  logic [POS_W:0]                                    load_limit;
  logic                                              load_done;
  logic [3:0][NUM_SLICES-1:0]                        load_stream_slice;
  logic [3:0][NUM_SLICES-1:0]                        load_stream_target;
  logic [3:0][INDEX_W-1:0]                           load_stream_index;
  logic [3:0][QUARTER_W-1:0]                         load_stream_data;
  logic                                              credit_ok;
  logic [3:0][NUM_SLICES-1:0]                        flush_stream_slice;
  logic [3:0][INDEX_W-1:0]                           flush_stream_index;
  logic                                              flush_clear;
  logic                                              launch_valid;
  logic [NUM_SLICES-1:0]                             launch_slice;
  logic                                              launch_last;
  logic                                              setup_bank;
  logic                                              command_valid;
  logic                                              command_op;
  logic                                              command_bank;
  logic [INDEX_W-1:0]                                command_index;
  logic [SAMPLE_W-1:0]                               command_value;
  logic [13:0]                                       flush_written;

  // Slice ports
  logic [NUM_SLICES-1:0]                             slice_quad_valid;
  logic [NUM_SLICES-1:0]                             slice_quad_bank;
  logic [NUM_SLICES-1:0][INDEX_W-1:0]                slice_quad_index;
  logic [NUM_SLICES-1:0][NUM_SAMPLES-1:0]            slice_quad_cover;
  logic [NUM_SLICES-1:0][QUAD_DEPTH_W-1:0]           slice_quad_depth;
  logic [NUM_SLICES-1:0][STATE_W-1:0]                slice_quad_state;
  logic [NUM_SLICES-1:0][SLICE_TAG_W-1:0]            slice_quad_tag;
  logic [NUM_SLICES-1:0]                             slice_pass_valid;
  logic [NUM_SLICES-1:0][NUM_SAMPLES-1:0]            slice_pass_mask;
  logic [NUM_SLICES-1:0][SLICE_TAG_W-1:0]            slice_pass_tag;
  logic [NUM_SLICES-1:0]                             slice_load_valid;
  logic [NUM_SLICES-1:0]                             slice_load_bank;
  logic [NUM_SLICES-1:0][INDEX_W-1:0]                slice_load_index;
  logic [NUM_SLICES-1:0][1:0]                        slice_load_quarter;
  logic [NUM_SLICES-1:0][QUARTER_W-1:0]              slice_load_data;
  logic [NUM_SLICES-1:0]                             slice_flush_req_valid;
  logic [NUM_SLICES-1:0]                             slice_flush_req_bank;
  logic [NUM_SLICES-1:0][INDEX_W-1:0]                slice_flush_req_index;
  logic [NUM_SLICES-1:0][1:0]                        slice_flush_req_quarter;
  logic [NUM_SLICES-1:0]                             slice_flush_valid;
  logic [NUM_SLICES-1:0][QUARTER_W-1:0]              slice_flush_data;
  logic [NUM_SLICES-1:0][3:0]                        slice_flush_written;
  logic [NUM_SLICES-1:0]                             slice_tile_valid;
  logic [NUM_SLICES-1:0]                             slice_tile_op;
  logic [NUM_SLICES-1:0]                             slice_tile_bank;
  logic [NUM_SLICES-1:0][INDEX_W-1:0]                slice_tile_index;
  logic [NUM_SLICES-1:0][SAMPLE_W-1:0]               slice_tile_value;
  logic [NUM_SLICES-1:0][SLICE_CHAINS-1:0]           slice_scan_in;
  logic [NUM_SLICES-1:0][SLICE_CHAINS-1:0]           slice_scan_out;

  // Pass ports
  logic [NUM_PORTS-1:0]                              pass_valid;
  logic [NUM_PORTS-1:0][NUM_SAMPLES-1:0]             pass_mask;
  logic [NUM_PORTS-1:0][TAG_W-1:0]                   pass_tag;

  // Top scan chains, stitched after synthesis
  logic [TOP_CHAINS-1:SLICE_CHAINS]                  unused_top_chain_in;

  // Reset distribution
  zs_top_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .west_rst    (west_rst),
    .east_rst    (east_rst),
    .north_rst   (north_rst),
    .slice_rst_n (slice_rst_n)
  );

  // The pin itself gates the ready and valid outputs, so they fall with it
  // and no beat passes while the logic behind is in reset. On release the
  // registers behind them are still held by the distributed reset.
  assign port_enable = rst_n;

  // Quad port pins
  assign port_valid = {qin3_valid, qin2_valid, qin1_valid, qin0_valid};
  assign port_depth = {qin3_depth, qin2_depth, qin1_depth, qin0_depth};
  assign port_cover = {qin3_cover, qin2_cover, qin1_cover, qin0_cover};
  assign port_pos = {qin3_pos, qin2_pos, qin1_pos, qin0_pos};
  assign port_draw = {qin3_draw, qin2_draw, qin1_draw, qin0_draw};
  assign port_mark = {qin3_mark, qin2_mark, qin1_mark, qin0_mark};
  assign qin0_ready = port_ready[0];
  assign qin1_ready = port_ready[1];
  assign qin2_ready = port_ready[2];
  assign qin3_ready = port_ready[3];

  // Port buffers
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    logic [33:0] port_command;

    // Only port 0's markers carry tile commands
    if (port == 0) begin : g_command
      assign head_command = port_command;
    end else begin : g_no_command
      assign unused_head_command[port] = port_command;
    end

    zs_top_port u_port (
      .clk          (clk),
      .rst          (west_rst),
      .port_enable  (port_enable),
      .test_mode    (test_mode),
      .qin_valid    (port_valid[port]),
      .qin_ready    (port_ready[port]),
      .qin_depth    (port_depth[port]),
      .qin_cover    (port_cover[port]),
      .qin_pos      (port_pos[port]),
      .qin_draw     (port_draw[port]),
      .qin_mark     (port_mark[port]),
      .init_done    (init_done),
      .ready_tile   (ready_tile),
      .entry_valid  (entry_valid[port]),
      .entry_mark   (entry_mark[port]),
      .entry_slice  (entry_slice[port]),
      .entry_tile   (entry_tile[port]),
      .head_slot    (head_slot[port]),
      .push         (push[port]),
      .push_slot    (push_slot[port]),
      .push_tile    (push_tile[port]),
      .head_draw    (head_draw[port]),
      .head_command (port_command),
      .pop          (pop[port]),
      .issued_slot  (issue_slot[port]),
      .issued_depth (issue_depth[port]),
      .issued_cover (issue_cover[port]),
      .issued_pos   (issue_pos[port]),
      .issued_draw  (issue_draw[port])
    );
  end

  // Issue
  zs_top_issue u_issue (
    .clk            (clk),
    .rst            (west_rst),
    .test_mode      (test_mode),
    .entry_valid    (entry_valid),
    .entry_mark     (entry_mark),
    .entry_slice    (entry_slice),
    .entry_tile     (entry_tile),
    .head_slot      (head_slot),
    .push           (push),
    .push_slot      (push_slot),
    .push_tile      (push_tile),
    .head_draw      (head_draw),
    .head_command   (head_command),
    .pop            (pop),
    .draw_state     (draw_state),
    .issue_slice    (issue_slice),
    .issue_target   (issue_target),
    .issue_slot     (issue_slot),
    .issue_bank     (issue_bank),
    .issue_state    (issue_state),
    .marker_done    (marker_done),
    .marker_command (marker_command)
  );

  // Draw-state table and register port
  zs_reg_table u_table (
    .clk          (clk),
    .rst          (north_rst),
    .test_mode    (test_mode),
    .write_enable (table_write),
    .write_entry  (table_entry),
    .write_state  (table_state),
    .draw_state   (draw_state)
  );

  zs_reg_core u_reg_core (
    .clk             (clk),
    .rst             (north_rst),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .request         (request),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_depth_word (held_depth_word),
    .held_use_staged (held_use_staged),
    .held_staged     (held_staged),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .clk_up          (clk_up),
    .draw_state      (draw_state),
    .table_write     (table_write),
    .table_entry     (table_entry),
    .table_state     (table_state),
    .init_done       (init_done),
    .flush_written   (flush_written)
  );

  zs_reg_port u_reg_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_depth_word (held_depth_word),
    .held_use_staged (held_use_staged),
    .held_staged     (held_staged),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .clk_up          (clk_up)
  );

  // Tile sequencer
  zs_top_tile_seq u_tile_seq (
    .clk            (clk),
    .rst            (north_rst),
    .test_mode      (test_mode),
    .marker_done    (marker_done),
    .marker_command (marker_command),
    .init_done      (init_done),
    .ready_tile     (ready_tile),
    .load_enable    (load_enable),
    .load_limit     (load_limit),
    .load_done      (load_done),
    .credit_ok      (credit_ok),
    .flush_slice    (flush_stream_slice),
    .flush_index    (flush_stream_index),
    .flush_clear    (flush_clear),
    .launch_valid   (launch_valid),
    .launch_slice   (launch_slice),
    .launch_last    (launch_last),
    .setup_bank     (setup_bank),
    .command_valid  (command_valid),
    .command_op     (command_op),
    .command_bank   (command_bank),
    .command_index  (command_index),
    .command_value  (command_value)
  );

  // Load distribution
  zs_top_load u_load (
    .clk          (clk),
    .rst          (west_rst),
    .port_enable  (port_enable),
    .test_mode    (test_mode),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_enable  (load_enable),
    .load_limit   (load_limit),
    .load_done    (load_done),
    .stream_slice (load_stream_slice),
    .stream_target (load_stream_target),
    .stream_index (load_stream_index),
    .stream_data  (load_stream_data)
  );

  // Feed registers
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_feed
    logic [3:0][NUM_PORTS-1:0] quad_select;
    logic [NUM_PORTS-1:0] quad_target;
    logic [3:0]           load_select;
    logic [3:0]           load_target;
    logic [3:0]           flush_select;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : g_quad_select
      for (genvar copy = 0; copy < 4; copy++) begin : g_copy
        assign quad_select[copy][port] = issue_slice[copy][port][slice];
      end
      assign quad_target[port] = issue_target[port][slice];
    end

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_stream_select
      assign load_select[quarter] = load_stream_slice[quarter][slice];
      assign load_target[quarter] = load_stream_target[quarter][slice];
      assign flush_select[quarter] = flush_stream_slice[quarter][slice];
    end

    zs_top_feed u_feed (
      .clk                (clk),
      .rst                (~slice_rst_n[slice]),
      .test_mode          (test_mode),
      .quad_select        (quad_select),
      .quad_target        (quad_target),
      .issue_bank         (issue_bank),
      .issue_state        (issue_state),
      .issue_depth        (issue_depth),
      .issue_cover        (issue_cover),
      .issue_pos          (issue_pos),
      .issue_draw         (issue_draw),
      .load_select        (load_select),
      .load_target        (load_target),
      .load_stream_index  (load_stream_index),
      .load_stream_data   (load_stream_data),
      .flush_select       (flush_select),
      .flush_stream_index (flush_stream_index),
      .flush_clear        (flush_clear),
      .setup_bank         (setup_bank),
      .command_valid      (command_valid),
      .command_op         (command_op),
      .command_bank       (command_bank),
      .command_index      (command_index),
      .command_value      (command_value),
      .quad_valid         (slice_quad_valid[slice]),
      .quad_bank          (slice_quad_bank[slice]),
      .quad_index         (slice_quad_index[slice]),
      .quad_cover         (slice_quad_cover[slice]),
      .quad_depth         (slice_quad_depth[slice]),
      .quad_state         (slice_quad_state[slice]),
      .quad_tag           (slice_quad_tag[slice]),
      .load_valid         (slice_load_valid[slice]),
      .load_bank          (slice_load_bank[slice]),
      .load_index         (slice_load_index[slice]),
      .load_quarter       (slice_load_quarter[slice]),
      .load_data          (slice_load_data[slice]),
      .flush_req_valid    (slice_flush_req_valid[slice]),
      .flush_req_bank     (slice_flush_req_bank[slice]),
      .flush_req_index    (slice_flush_req_index[slice]),
      .flush_req_quarter  (slice_flush_req_quarter[slice]),
      .tile_valid         (slice_tile_valid[slice]),
      .tile_op            (slice_tile_op[slice]),
      .tile_bank          (slice_tile_bank[slice]),
      .tile_index         (slice_tile_index[slice]),
      .tile_value         (slice_tile_value[slice])
    );
  end

  // Slice scan chains run down the column
  assign slice_scan_in[0] = scan_in[SLICE_CHAINS-1:0];

  for (genvar slice = 1; slice < NUM_SLICES; slice++) begin : g_chain
    assign slice_scan_in[slice] = slice_scan_out[slice-1];
  end

  assign scan_out[SLICE_CHAINS-1:0] = slice_scan_out[NUM_SLICES-1];
  assign scan_out[TOP_CHAINS-1:SLICE_CHAINS] = '0;
  assign unused_top_chain_in = scan_in[TOP_CHAINS-1:SLICE_CHAINS];

  // Slice 0
  zs_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[0]),
    .scan_out          (slice_scan_out[0]),
    .quad_valid        (slice_quad_valid[0]),
    .quad_bank         (slice_quad_bank[0]),
    .quad_index        (slice_quad_index[0]),
    .quad_cover        (slice_quad_cover[0]),
    .quad_depth        (slice_quad_depth[0]),
    .quad_state        (slice_quad_state[0]),
    .quad_tag          (slice_quad_tag[0]),
    .pass_valid        (slice_pass_valid[0]),
    .pass_mask         (slice_pass_mask[0]),
    .pass_tag          (slice_pass_tag[0]),
    .load_valid        (slice_load_valid[0]),
    .load_bank         (slice_load_bank[0]),
    .load_index        (slice_load_index[0]),
    .load_quarter      (slice_load_quarter[0]),
    .load_data         (slice_load_data[0]),
    .flush_req_valid   (slice_flush_req_valid[0]),
    .flush_req_bank    (slice_flush_req_bank[0]),
    .flush_req_index   (slice_flush_req_index[0]),
    .flush_req_quarter (slice_flush_req_quarter[0]),
    .flush_valid       (slice_flush_valid[0]),
    .flush_data        (slice_flush_data[0]),
    .flush_written     (slice_flush_written[0]),
    .tile_valid        (slice_tile_valid[0]),
    .tile_op           (slice_tile_op[0]),
    .tile_bank         (slice_tile_bank[0]),
    .tile_index        (slice_tile_index[0]),
    .tile_value        (slice_tile_value[0])
  );

  // Slice 1
  zs_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[1]),
    .scan_out          (slice_scan_out[1]),
    .quad_valid        (slice_quad_valid[1]),
    .quad_bank         (slice_quad_bank[1]),
    .quad_index        (slice_quad_index[1]),
    .quad_cover        (slice_quad_cover[1]),
    .quad_depth        (slice_quad_depth[1]),
    .quad_state        (slice_quad_state[1]),
    .quad_tag          (slice_quad_tag[1]),
    .pass_valid        (slice_pass_valid[1]),
    .pass_mask         (slice_pass_mask[1]),
    .pass_tag          (slice_pass_tag[1]),
    .load_valid        (slice_load_valid[1]),
    .load_bank         (slice_load_bank[1]),
    .load_index        (slice_load_index[1]),
    .load_quarter      (slice_load_quarter[1]),
    .load_data         (slice_load_data[1]),
    .flush_req_valid   (slice_flush_req_valid[1]),
    .flush_req_bank    (slice_flush_req_bank[1]),
    .flush_req_index   (slice_flush_req_index[1]),
    .flush_req_quarter (slice_flush_req_quarter[1]),
    .flush_valid       (slice_flush_valid[1]),
    .flush_data        (slice_flush_data[1]),
    .flush_written     (slice_flush_written[1]),
    .tile_valid        (slice_tile_valid[1]),
    .tile_op           (slice_tile_op[1]),
    .tile_bank         (slice_tile_bank[1]),
    .tile_index        (slice_tile_index[1]),
    .tile_value        (slice_tile_value[1])
  );

  // Slice 2
  zs_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[2]),
    .scan_out          (slice_scan_out[2]),
    .quad_valid        (slice_quad_valid[2]),
    .quad_bank         (slice_quad_bank[2]),
    .quad_index        (slice_quad_index[2]),
    .quad_cover        (slice_quad_cover[2]),
    .quad_depth        (slice_quad_depth[2]),
    .quad_state        (slice_quad_state[2]),
    .quad_tag          (slice_quad_tag[2]),
    .pass_valid        (slice_pass_valid[2]),
    .pass_mask         (slice_pass_mask[2]),
    .pass_tag          (slice_pass_tag[2]),
    .load_valid        (slice_load_valid[2]),
    .load_bank         (slice_load_bank[2]),
    .load_index        (slice_load_index[2]),
    .load_quarter      (slice_load_quarter[2]),
    .load_data         (slice_load_data[2]),
    .flush_req_valid   (slice_flush_req_valid[2]),
    .flush_req_bank    (slice_flush_req_bank[2]),
    .flush_req_index   (slice_flush_req_index[2]),
    .flush_req_quarter (slice_flush_req_quarter[2]),
    .flush_valid       (slice_flush_valid[2]),
    .flush_data        (slice_flush_data[2]),
    .flush_written     (slice_flush_written[2]),
    .tile_valid        (slice_tile_valid[2]),
    .tile_op           (slice_tile_op[2]),
    .tile_bank         (slice_tile_bank[2]),
    .tile_index        (slice_tile_index[2]),
    .tile_value        (slice_tile_value[2])
  );

  // Slice 3
  zs_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[3]),
    .scan_out          (slice_scan_out[3]),
    .quad_valid        (slice_quad_valid[3]),
    .quad_bank         (slice_quad_bank[3]),
    .quad_index        (slice_quad_index[3]),
    .quad_cover        (slice_quad_cover[3]),
    .quad_depth        (slice_quad_depth[3]),
    .quad_state        (slice_quad_state[3]),
    .quad_tag          (slice_quad_tag[3]),
    .pass_valid        (slice_pass_valid[3]),
    .pass_mask         (slice_pass_mask[3]),
    .pass_tag          (slice_pass_tag[3]),
    .load_valid        (slice_load_valid[3]),
    .load_bank         (slice_load_bank[3]),
    .load_index        (slice_load_index[3]),
    .load_quarter      (slice_load_quarter[3]),
    .load_data         (slice_load_data[3]),
    .flush_req_valid   (slice_flush_req_valid[3]),
    .flush_req_bank    (slice_flush_req_bank[3]),
    .flush_req_index   (slice_flush_req_index[3]),
    .flush_req_quarter (slice_flush_req_quarter[3]),
    .flush_valid       (slice_flush_valid[3]),
    .flush_data        (slice_flush_data[3]),
    .flush_written     (slice_flush_written[3]),
    .tile_valid        (slice_tile_valid[3]),
    .tile_op           (slice_tile_op[3]),
    .tile_bank         (slice_tile_bank[3]),
    .tile_index        (slice_tile_index[3]),
    .tile_value        (slice_tile_value[3])
  );

  // Slice 4
  zs_slice u_slice4 (
    .clk               (clk),
    .rst_n             (slice_rst_n[4]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[4]),
    .scan_out          (slice_scan_out[4]),
    .quad_valid        (slice_quad_valid[4]),
    .quad_bank         (slice_quad_bank[4]),
    .quad_index        (slice_quad_index[4]),
    .quad_cover        (slice_quad_cover[4]),
    .quad_depth        (slice_quad_depth[4]),
    .quad_state        (slice_quad_state[4]),
    .quad_tag          (slice_quad_tag[4]),
    .pass_valid        (slice_pass_valid[4]),
    .pass_mask         (slice_pass_mask[4]),
    .pass_tag          (slice_pass_tag[4]),
    .load_valid        (slice_load_valid[4]),
    .load_bank         (slice_load_bank[4]),
    .load_index        (slice_load_index[4]),
    .load_quarter      (slice_load_quarter[4]),
    .load_data         (slice_load_data[4]),
    .flush_req_valid   (slice_flush_req_valid[4]),
    .flush_req_bank    (slice_flush_req_bank[4]),
    .flush_req_index   (slice_flush_req_index[4]),
    .flush_req_quarter (slice_flush_req_quarter[4]),
    .flush_valid       (slice_flush_valid[4]),
    .flush_data        (slice_flush_data[4]),
    .flush_written     (slice_flush_written[4]),
    .tile_valid        (slice_tile_valid[4]),
    .tile_op           (slice_tile_op[4]),
    .tile_bank         (slice_tile_bank[4]),
    .tile_index        (slice_tile_index[4]),
    .tile_value        (slice_tile_value[4])
  );

  // Slice 5
  zs_slice u_slice5 (
    .clk               (clk),
    .rst_n             (slice_rst_n[5]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[5]),
    .scan_out          (slice_scan_out[5]),
    .quad_valid        (slice_quad_valid[5]),
    .quad_bank         (slice_quad_bank[5]),
    .quad_index        (slice_quad_index[5]),
    .quad_cover        (slice_quad_cover[5]),
    .quad_depth        (slice_quad_depth[5]),
    .quad_state        (slice_quad_state[5]),
    .quad_tag          (slice_quad_tag[5]),
    .pass_valid        (slice_pass_valid[5]),
    .pass_mask         (slice_pass_mask[5]),
    .pass_tag          (slice_pass_tag[5]),
    .load_valid        (slice_load_valid[5]),
    .load_bank         (slice_load_bank[5]),
    .load_index        (slice_load_index[5]),
    .load_quarter      (slice_load_quarter[5]),
    .load_data         (slice_load_data[5]),
    .flush_req_valid   (slice_flush_req_valid[5]),
    .flush_req_bank    (slice_flush_req_bank[5]),
    .flush_req_index   (slice_flush_req_index[5]),
    .flush_req_quarter (slice_flush_req_quarter[5]),
    .flush_valid       (slice_flush_valid[5]),
    .flush_data        (slice_flush_data[5]),
    .flush_written     (slice_flush_written[5]),
    .tile_valid        (slice_tile_valid[5]),
    .tile_op           (slice_tile_op[5]),
    .tile_bank         (slice_tile_bank[5]),
    .tile_index        (slice_tile_index[5]),
    .tile_value        (slice_tile_value[5])
  );

  // Slice 6
  zs_slice u_slice6 (
    .clk               (clk),
    .rst_n             (slice_rst_n[6]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[6]),
    .scan_out          (slice_scan_out[6]),
    .quad_valid        (slice_quad_valid[6]),
    .quad_bank         (slice_quad_bank[6]),
    .quad_index        (slice_quad_index[6]),
    .quad_cover        (slice_quad_cover[6]),
    .quad_depth        (slice_quad_depth[6]),
    .quad_state        (slice_quad_state[6]),
    .quad_tag          (slice_quad_tag[6]),
    .pass_valid        (slice_pass_valid[6]),
    .pass_mask         (slice_pass_mask[6]),
    .pass_tag          (slice_pass_tag[6]),
    .load_valid        (slice_load_valid[6]),
    .load_bank         (slice_load_bank[6]),
    .load_index        (slice_load_index[6]),
    .load_quarter      (slice_load_quarter[6]),
    .load_data         (slice_load_data[6]),
    .flush_req_valid   (slice_flush_req_valid[6]),
    .flush_req_bank    (slice_flush_req_bank[6]),
    .flush_req_index   (slice_flush_req_index[6]),
    .flush_req_quarter (slice_flush_req_quarter[6]),
    .flush_valid       (slice_flush_valid[6]),
    .flush_data        (slice_flush_data[6]),
    .flush_written     (slice_flush_written[6]),
    .tile_valid        (slice_tile_valid[6]),
    .tile_op           (slice_tile_op[6]),
    .tile_bank         (slice_tile_bank[6]),
    .tile_index        (slice_tile_index[6]),
    .tile_value        (slice_tile_value[6])
  );

  // Slice 7
  zs_slice u_slice7 (
    .clk               (clk),
    .rst_n             (slice_rst_n[7]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (slice_scan_in[7]),
    .scan_out          (slice_scan_out[7]),
    .quad_valid        (slice_quad_valid[7]),
    .quad_bank         (slice_quad_bank[7]),
    .quad_index        (slice_quad_index[7]),
    .quad_cover        (slice_quad_cover[7]),
    .quad_depth        (slice_quad_depth[7]),
    .quad_state        (slice_quad_state[7]),
    .quad_tag          (slice_quad_tag[7]),
    .pass_valid        (slice_pass_valid[7]),
    .pass_mask         (slice_pass_mask[7]),
    .pass_tag          (slice_pass_tag[7]),
    .load_valid        (slice_load_valid[7]),
    .load_bank         (slice_load_bank[7]),
    .load_index        (slice_load_index[7]),
    .load_quarter      (slice_load_quarter[7]),
    .load_data         (slice_load_data[7]),
    .flush_req_valid   (slice_flush_req_valid[7]),
    .flush_req_bank    (slice_flush_req_bank[7]),
    .flush_req_index   (slice_flush_req_index[7]),
    .flush_req_quarter (slice_flush_req_quarter[7]),
    .flush_valid       (slice_flush_valid[7]),
    .flush_data        (slice_flush_data[7]),
    .flush_written     (slice_flush_written[7]),
    .tile_valid        (slice_tile_valid[7]),
    .tile_op           (slice_tile_op[7]),
    .tile_bank         (slice_tile_bank[7]),
    .tile_index        (slice_tile_index[7]),
    .tile_value        (slice_tile_value[7])
  );

  // Flush assembly
  zs_top_flush u_flush (
    .clk           (clk),
    .rst           (east_rst),
    .port_enable   (port_enable),
    .test_mode     (test_mode),
    .slice_valid   (slice_flush_valid),
    .slice_data    (slice_flush_data),
    .slice_written (slice_flush_written),
    .launch_valid  (launch_valid),
    .launch_slice  (launch_slice),
    .launch_last   (launch_last),
    .credit_ok     (credit_ok),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_data    (flush_data),
    .flush_written (flush_written)
  );

  // Pass mask merge
  zs_top_merge u_merge (
    .clk         (clk),
    .rst         (east_rst),
    .port_enable (port_enable),
    .test_mode   (test_mode),
    .slice_valid (slice_pass_valid),
    .slice_mask  (slice_pass_mask),
    .slice_tag   (slice_pass_tag),
    .pass_valid  (pass_valid),
    .pass_mask   (pass_mask),
    .pass_tag    (pass_tag)
  );

  assign pass0_valid = pass_valid[0];
  assign pass0_mask = pass_mask[0];
  assign pass0_tag = pass_tag[0];
  assign pass1_valid = pass_valid[1];
  assign pass1_mask = pass_mask[1];
  assign pass1_tag = pass_tag[1];
  assign pass2_valid = pass_valid[2];
  assign pass2_mask = pass_mask[2];
  assign pass2_tag = pass_tag[2];
  assign pass3_valid = pass_valid[3];
  assign pass3_mask = pass_mask[3];
  assign pass3_tag = pass_tag[3];

endmodule
